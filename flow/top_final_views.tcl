source $::env(FLOW_DIR)/kit.tcl

read_db $::env(FINAL_DB)

# The lanes are timed by their routed views of this corner (BLOCK_LIBS). No
# driving cell is set on the ports, because the model would count it into
# every arc.
set ::port_drivers 0
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(FINAL_SPEF)

# the port budgets follow the clock arrivals, so the constraints come after the wires
read_sdc $::env(SDC)

set view [string tolower $corner]
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/dlbp_top.lef
}
write_timing_model -library_name dlbp_top_$view $::env(STAGE_DIR)/dlbp_top_$view.lib
