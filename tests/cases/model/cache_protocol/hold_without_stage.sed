# expect: invariant "results of one ray wait in one lane" failed
s/^  LANE_RULE: true;/  LANE_RULE: false;/
