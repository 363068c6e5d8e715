# expect: invariant "a parked result that is next is the regfile offer" failed
s/^  FILL_PARKS: true;/  FILL_PARKS: false;/
