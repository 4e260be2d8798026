# fails: placed
# lets one spare clock gate move
s/^\(    - spare_lane6_south_1_gate [A-Za-z0-9_]* + \)FIXED /\1PLACED /
