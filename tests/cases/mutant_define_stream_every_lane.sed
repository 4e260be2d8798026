# file: ips_lane.v
# check: define_stream
# fails: lanes 8 lane 0 during writes
# fails: lanes 8 lane 1 during writes
# fails: lanes 8 lane 2 during writes
# fails: lanes 8 lane 3 during writes
# fails: lanes 8 lane 4 during writes
# fails: lanes 8 lane 5 during writes
# fails: lanes 8 lane 6 during writes
# fails: lanes 8 lane 7 during writes
# fails: lanes 8 inside lane 0 during writes
# fails: lanes 8 three lane 0 during writes
# fails: lanes 5 lane 0 during writes
# fails: lanes 5 lane 1 during writes
# fails: lanes 5 lane 2 during writes
# fails: lanes 5 lane 3 during writes
# fails: lanes 5 lane 4 during writes
# fails: lanes 5 inside lane 0 during writes
# fails: lanes 5 three lane 0 during writes
# every lane applies a buffered definition write whenever it can, even while an invalidation or a queued
# implied waits, so a write in every cycle holds off the lane's recomputes until the writes end
s/^\( *end else if (candidate_ready\) & ~define_held) begin$/\1) begin/
