# file: ips_lane.v
# check: stale_readback
# fails: stale readback lane 7
# lane 7 settles in every cycle that is not killed, finishing or not, so each stale clear lands on the last
# finished implied, a definition write's among them
s/^\( *wire settle *= *\)finishing & ~killed;/\1((LANE == 7) | finishing) \& ~killed;/
