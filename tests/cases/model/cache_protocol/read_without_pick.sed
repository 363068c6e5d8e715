# expect: deadlock
s/^  READ_ADDS_PICK: true;/  READ_ADDS_PICK: false;/
