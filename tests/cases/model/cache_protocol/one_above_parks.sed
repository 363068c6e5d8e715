# expect: invariant "a parked result that is next is the regfile offer" failed
s/^  ONE_ABOVE_WAITS: true;/  ONE_ABOVE_WAITS: false;/
