# laypnr: the tree may spend skew where it pays, for the control words that reach the far
# slices and for the port stage's clock gates, which the balanced tree clocks early
lappend clock_tree_options -useful_skew 100
set_effort high
