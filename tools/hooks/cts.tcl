# laypnr's tree builder spends skew on setup unless bounded, which pushes port registers off the mean arrival
lappend tree_options -max_skew 20
# leaves aim at a slew of 45 ps at the registers at the slow corner, about 36 ps at the typical one, where sign-off
# allows 60. At the libraries' own aim of 32.6 ps (LPN-0154) the leaves drove 8 to 24 registers, and the tree of
# layout L20 drew 11.1 mW in its 3,049 buffers (run W12); with this aim and the spares free while it is built the
# tree has 1,566 buffers of 16 to 34 registers a leaf, and layout L24's spread is 35.8 ps against L20's 55.3 ps.
lappend tree_options -max_slew 45
