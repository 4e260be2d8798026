# laypnr's tree builder spends skew on setup unless bounded, which pushes port registers off the mean arrival
lappend tree_options -max_skew 20
