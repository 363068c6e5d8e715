# expect: MISS for a slot that is not looking up
s/^  CAPTURE_RESET: true;/  CAPTURE_RESET: false;/
