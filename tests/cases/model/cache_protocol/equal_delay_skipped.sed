# expect: result overtakes an older result of its ray
s/^  EQUAL_DELAY: true;/  EQUAL_DELAY: false;/
