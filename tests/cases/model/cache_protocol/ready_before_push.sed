# expect: response register overwritten
s/^  PRIMS: 2;/  PRIMS: 1;/
s/^  ENTRIES: 2;/  ENTRIES: 1;/
s/^  CANDIDATES: 3;/  CANDIDATES: 4;/
s/^  RESETS: 1;/  RESETS: 0;/
s/^  EAST_DEPTH: 3;/  EAST_DEPTH: 2;/
s/^  READY_COUNTS_REGISTER: true;/  READY_COUNTS_REGISTER: false;/
