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

# no rows in the wiring strips over the codeblock buffers: each row that meets
# one is cut into the pieces beside it, and a blockage keeps repair cells out
set dbu [$block getDbUnitsPerMicron]
foreach box $buffer_channels {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_x [$bounds xMin]
    set row_y [$bounds yMin]
    set row_end [$bounds xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $left_sites $step
    }
    set right_x [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
    set right_sites [expr {($row_end - $right_x) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient HORIZONTAL $right_sites $step
    }
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# taps 25 um apart keep every cell well inside the kit's 30 um; rows within
# the halo of a macro are cut, and every row piece ends in a tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

source $::env(FLOW_DIR)/lane_grid.tcl

swap_scan_flops

report_design_area
save_stage floorplan
