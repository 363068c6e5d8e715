# expect: invariant "the credit counter and the L1's owed credits add up to its credits" failed
s/^  CREDITS_RESET_ZERO: true;/  CREDITS_RESET_ZERO: false;/
