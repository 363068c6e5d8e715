# expect: invariant "a woken entry has a waiting list" failed
s/^  WOKEN_CLEARED: true;/  WOKEN_CLEARED: false;/
