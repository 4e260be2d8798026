# fails: cells
# swaps one spare NAND2 for the withdrawn smallest drive
s/^\(    - spare_east_2_nand2 \)NAND2x1_ASAP7_75t_L /\1NAND2xp33_ASAP7_75t_L /
