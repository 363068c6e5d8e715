# expect: deadlock
s/^  FILL_PARKS: true;/  FILL_PARKS: false;/
