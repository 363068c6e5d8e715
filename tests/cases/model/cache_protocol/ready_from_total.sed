# expect: accepted candidate finds no slot in its half
s/^  LANE_READY: true;/  LANE_READY: false;/
