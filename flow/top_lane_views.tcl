source $::env(FLOW_DIR)/kit.tcl

# the lane with its clock tree, so that the views carry its latency and the
# input load of its root buffer instead of every register's clock pin
read_db $::env(LANE_DB)

set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name dlbp_lane_$view $::env(STAGE_DIR)/dlbp_lane_$view.lib
