# expect: tag memory read and written on one edge
s/^  EMPTY_SLOT: true;/  EMPTY_SLOT: false;/
s/^  SET_HAZARD: true;/  SET_HAZARD: false;/
