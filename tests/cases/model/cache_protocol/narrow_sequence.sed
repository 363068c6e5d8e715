# expect: result picked out of arrival order
s/^  SEQUENCE: 3;/  SEQUENCE: 2;/
