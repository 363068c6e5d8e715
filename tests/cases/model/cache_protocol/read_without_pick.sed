# expect: invariant "a parked result that is next is the regfile offer" failed
s/^  READ_ADDS_PICK: true;/  READ_ADDS_PICK: false;/
