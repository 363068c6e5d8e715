# expect: invariant "a parked result that is next is the regfile offer" failed
s/^  NEXT_HIT_WAITS: true;/  NEXT_HIT_WAITS: false;/
