# placed timing as sign-off will judge it: 5% on-chip variation everywhere,
# 10% more on the memories, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach memory {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}
estimate_parasitics -placement

set report $::env(STAGE_DIR)/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_min_period >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
  > $::env(STAGE_DIR)/place_endpoints.rpt

set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set whs [expr {[sta::worst_slack_cmd min] * 1e12}]
set summary [open $::env(STAGE_DIR)/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {min($wns, 0.0)}]]
puts $summary [format "setup_worst_slack_ps %.1f" $wns]
puts $summary [format "setup_tns_ps %.1f" $tns]
puts $summary [format "hold_worst_slack_ps %.1f" $whs]

# area and cell counts
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
array set number {cells 0 taps 0 flops 0 scan_flops 0 clock_gates 0 macros 0}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    incr number(macros)
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr number(taps)
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr number(cells)
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* $name]} { incr number(scan_flops) }
    if {[string match DFF* $name]} { incr number(flops) }
    if {[string match ICG* $name]} { incr number(clock_gates) }
  }
}
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach key {cells taps flops scan_flops clock_gates macros} {
  puts $summary "${key} $number($key)"
}
puts $summary [format "slvt_pct %.1f" [slvt_share]]
close $summary
puts [exec cat $::env(STAGE_DIR)/place_summary.txt]

source_tool_hook report
