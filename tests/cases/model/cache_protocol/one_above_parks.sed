# expect: deadlock
s/^  ONE_ABOVE_WAITS: true;/  ONE_ABOVE_WAITS: false;/
