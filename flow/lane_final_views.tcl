source $::env(FLOW_DIR)/kit.tcl

read_db $::env(FINAL_DB)

# The views carry the lane's own tree and its extracted wires. No driving
# cell is set on the ports, because the model would count it into every arc.
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef $::env(FINAL_SPEF)

set view [string tolower $corner]
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/dlbp_lane.lef
}
write_timing_model -library_name dlbp_lane_$view $::env(STAGE_DIR)/dlbp_lane_$view.lib
