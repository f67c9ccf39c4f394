source $::env(FLOW_DIR)/kit.tcl

# lane views, one for each corner of the session
foreach corner $::env(CORNERS) {
  set view [string tolower $corner]
  read_liberty -corner $view $::env(LANE_VIEWS)/dlbp_lane_$view.lib
}

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# supplies of every cell, fill and taps included
global_connect
check_placement

# cells that carry no logic
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}

# the database and the DEF go first, because extraction drops the router's patches
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $physical_masters $::env(STAGE_DIR)/final.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/final_lvs.v

# areas and counts; the lanes count as macros
set die [$block getDieArea]
set core [$block getCoreArea]
set counts [dict create logic 0 fill 0 tap 0 macro 0 lane 0]
set areas [dict create logic 0.0 tap 0.0 macro 0.0 lane 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind logic
  if {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master getName] eq "dlbp_lane"} {
    set kind lane
  } elseif {[$master isBlock]} {
    set kind macro
  }
  dict incr counts $kind
  if {[dict exists $areas $kind]} {
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
}

set summary [open $::env(STAGE_DIR)/final_summary.txt w]
puts $summary [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "die_area_um2 %.1f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts $summary [format "core_area_um2 %.1f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
dict for {kind area} $areas {
  puts $summary [format "${kind}_area_um2 %.1f" $area]
}
dict for {kind count} $counts {
  puts $summary "${kind}_cells $count"
}
close $summary

# one rules file serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $::env(STAGE_DIR)/final.spef
}
read_sdc $::env(SDC)

set report $::env(STAGE_DIR)/final_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $report
report_clock_skew >> $report

set summary [open $::env(STAGE_DIR)/final_summary.txt a]
foreach corner [string tolower $::env(CORNERS)] {
  puts $summary [format "final_${corner}_setup_worst_slack_ps %.1f" [slack_ps max $corner]]
  puts $summary [format "final_${corner}_hold_worst_slack_ps %.1f" [slack_ps min $corner]]
}
close $summary
puts [exec cat $::env(STAGE_DIR)/final_summary.txt]
