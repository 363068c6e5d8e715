# expect: deadlock
s/^  SEARCH_PARKS: true;/  SEARCH_PARKS: false;/
