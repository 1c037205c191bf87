# Tree builder bounds

# Bound the skew, which the tree builder would otherwise spend on setup
lappend cts_options -max_skew $clock_max_skew
