source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_DIR)/place.odb

# no driving cell on the ports: the top counts its own drivers
set ::port_drivers 0
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set view [string tolower $corner]
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/dlbp_lane.lef
}
write_timing_model -library_name dlbp_lane_$view $::env(STAGE_DIR)/dlbp_lane_$view.lib
