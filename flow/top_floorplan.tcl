source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/facts.tcl
source $::env(FLOW_DIR)/scan.tcl

# The lane is hardened with its default parameters, so an override that the
# netlist writes on its instances is dropped; the Verilog reader refuses it.
set source [open $::env(NETLIST)]
set netlist [read $source]
close $source
regsub -all {dlbp_lane\s+#\(\s*\.CONTEXT_CACHE_ENTRIES\([^()]*\)\s*\)} $netlist dlbp_lane netlist
set copy [open $::env(STAGE_DIR)/netlist.v w]
puts -nonewline $copy $netlist
close $copy
read_verilog $::env(STAGE_DIR)/netlist.v
link_design dlbp_top
read_sdc $::env(SDC)
source_tool_hook floorplan

# facts for the outline, block, macro and pin script
set block [ord::get_db_block]
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
write_facts $::env(STAGE_DIR)/top_facts.txt

# cells of the named modules kept inside a box
proc fence {name modules box} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach module $modules {
    set members 0
    foreach inst [$block getInsts] {
      if {[string first "$module." [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "fence: no cells of $module"
    }
    puts "fence $name: $members cells of $module"
  }
}

exec python3 $::env(FLOW_DIR)/top_floorplan.py $::env(STAGE_DIR)/top_facts.txt $::env(STAGE_DIR)/top_plan.tcl >@ stdout
source $::env(STAGE_DIR)/top_plan.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# M8 and M9 carry only the supplies
set_routing_layers -signal M2-M7 -clock M2-M7

# taps as in the lane
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_DIR)/top_grid.tcl

swap_scan_flops

report_design_area
save_stage floorplan
