# Clock tree settings of the router

# Bound the skew that the tree and later repairs may build, since the skew through both levels is held
# to 0.7 ns. Unbounded, the repairs took it to 0.73 ns; with none on purpose the top missed setup by
# 0.05 ns after routing.
set cts_tool_options {-max_skew 0.35}
