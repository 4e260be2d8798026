# fails: ties
# drops input B of one spare NAND2 from its tie net
s/ ( spare_lane3_north_0_nand2 B )//
