# expect: invariant "a parked result that is next is the regfile offer" failed
s/^  FILL_PICK: true;/  FILL_PICK: false;/
