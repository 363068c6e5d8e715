# expect: deadlock
s/^  NEXT_HIT_WAITS: true;/  NEXT_HIT_WAITS: false;/
