# fails: outputs
# puts the output of one spare XOR2 on the first net of the design
/^NETS /{
n
s/^\(    - [^ ]* \)/\1( spare_lane3_north_0_xor2 Y ) /
}
