# fails: distance inverter
# moves the inverters of the east band to the west end of their rows, beside the first macro column
s/^\(    - spare_east_[0-6]_inv[0-9_]* [A-Za-z0-9_]* + FIXED ( \)[0-9]*/\121816/
