# expect: invariant "a parked result that is next is the regfile offer" failed
s/^  SEARCH_PARKS: true;/  SEARCH_PARKS: false;/
