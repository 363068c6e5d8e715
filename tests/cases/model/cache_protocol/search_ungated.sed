# expect: invariant "a parked result that is next is the regfile offer" failed
s/^  PRIMS: 2;/  PRIMS: 1;/
s/^  ENTRIES: 2;/  ENTRIES: 1;/
s/^  CANDIDATES: 3;/  CANDIDATES: 5;/
s/^  RESETS: 1;/  RESETS: 0;/
s/^  EAST_DEPTH: 3;/  EAST_DEPTH: 2;/
s/^  SEARCH_GATE: true;/  SEARCH_GATE: false;/
