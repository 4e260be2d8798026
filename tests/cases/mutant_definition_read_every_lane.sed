# file: ips_lane.v
# check: sram_access
# fails: rate definition reads
# every lane reads its definition SRAM in every cycle
s/^\( *wire *definition_start *= *\)start_offer & (queue_valid | intake_valid);/\11'b1;/
