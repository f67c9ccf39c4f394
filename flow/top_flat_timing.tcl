# flat timing of the top and its lanes with both levels' clock trees propagated
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flat_timing.tcl
