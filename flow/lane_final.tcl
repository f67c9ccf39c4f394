source $::env(FLOW_DIR)/kit.tcl

read_db $::env(LAYOUT_DB)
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

# The database and the DEF are written before extraction, because extraction
# drops the router's patches. final.v leaves out fill and taps for simulation
# and the top, and final_lvs.v keeps every cell with its supply pins.
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $physical_masters $::env(STAGE_DIR)/final.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/final_lvs.v

# areas and counts
set die [$block getDieArea]
set core [$block getCoreArea]
set counts [dict create logic 0 fill 0 tap 0 macro 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -- [$master getType] {
    CORE_SPACER {
      dict incr counts fill
    }
    CORE_WELLTAP {
      dict incr counts tap
      set tap_area [expr {$tap_area + $area}]
    }
    default {
      if {[$master isBlock]} {
        dict incr counts macro
        set macro_area [expr {$macro_area + $area}]
      } else {
        dict incr counts logic
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $::env(STAGE_DIR)/final_summary.txt w]
puts $summary [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "die_area_um2 %.1f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {kind count} $counts {
  puts $summary "${kind}_cells $count"
}
close $summary

# One rules file serves every corner, so one SPEF is written and read for each.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $::env(STAGE_DIR)/final.spef
}

set report $::env(STAGE_DIR)/final_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $report
report_clock_skew >> $report
report_tns >> $report

set summary [open $::env(STAGE_DIR)/final_summary.txt a]
foreach corner [string tolower $::env(CORNERS)] {
  puts $summary [format "final_${corner}_setup_worst_slack_ps %.1f" [slack_ps max $corner]]
  puts $summary [format "final_${corner}_hold_worst_slack_ps %.1f" [slack_ps min $corner]]
}
puts $summary [format "final_setup_total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
puts [exec cat $::env(STAGE_DIR)/final_summary.txt]
