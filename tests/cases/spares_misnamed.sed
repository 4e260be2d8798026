# fails: names
# renames one spare flop to a label that the table lacks
s/spare_walker_south_1_flop_0 /spare_walker_south_1_flop_2 /g
