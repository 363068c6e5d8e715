# expect: result carries another primitive's record
s/^  ENTRY_MATCH_PRIM: true;/  ENTRY_MATCH_PRIM: false;/
