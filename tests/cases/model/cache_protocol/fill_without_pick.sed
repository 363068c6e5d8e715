# expect: deadlock
s/^  FILL_PICK: true;/  FILL_PICK: false;/
