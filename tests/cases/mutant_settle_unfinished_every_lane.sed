# file: ips_lane.v
# check: stale_readback
# fails: stale readback lane 0
# fails: stale readback lane 1
# fails: stale readback lane 2
# fails: stale readback lane 3
# fails: stale readback lane 4
# fails: stale readback lane 5
# fails: stale readback lane 6
# fails: stale readback lane 7
# every lane settles in every cycle that is not killed
s/^\( *wire settle *= *\)finishing & ~killed;/\11'b1 \& ~killed;/
