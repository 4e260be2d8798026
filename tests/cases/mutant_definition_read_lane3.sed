# file: ips_lane.v
# check: sram_access
# fails: rate definition reads
# lane 3 reads its definition SRAM in every cycle, reads that no register captures
s/^\( *wire *definition_start *= *\)\(start_offer & (queue_valid | intake_valid)\);/\1(LANE == 3) | (\2);/
