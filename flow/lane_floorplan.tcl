source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/facts.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $::env(NETLIST)
link_design dlbp_lane
read_sdc $::env(SDC)
source_tool_hook floorplan

# facts for the outline, macro and pin script
set block [ord::get_db_block]
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
write_facts $::env(STAGE_DIR)/lane_facts.txt

exec python3 $::env(FLOW_DIR)/lane_floorplan.py $::env(STAGE_DIR)/lane_facts.txt $::env(STAGE_DIR)/lane_plan.tcl >@ stdout
source $::env(STAGE_DIR)/lane_plan.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

set_routing_layers -signal M2-M5 -clock M2-M5

# taps 25 um apart keep every cell well inside the kit's 30 um; rows within
# the halo of a macro are cut, and every row piece ends in a tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

source $::env(FLOW_DIR)/lane_grid.tcl

swap_scan_flops

report_design_area
save_stage floorplan
