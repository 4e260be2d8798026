# fails: pin sides
# moves upd_valid from the west edge to the south edge
/^    - upd_valid + NET/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* ) N ;/+ FIXED ( 120000 42 ) N ;/
