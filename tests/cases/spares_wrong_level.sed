# fails: ties
# moves input A of one spare inverter from the low tie net to the high one
/^    - spare_east_5_low (/,/;$/s/ ( spare_east_5_inv4 A )//
/^    - spare_east_5_high (/s/$/ ( spare_east_5_inv4 A )/
