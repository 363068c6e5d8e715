# expect: invariant "a parked miss is on exactly one waiting list, and nothing else is" failed
s/^  WALK_WAITS: true;/  WALK_WAITS: false;/
