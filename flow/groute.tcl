source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/vt_share.tcl

read_db $::env(STAGE_DIR)/place.odb
set block [ord::get_db_block]
read_sdc $::env(SDC)
source $platform/setRC.tcl

# clock tree
# The memories' clock pins stay on the clock net. Under the skew limit
# (CTS_MAX_SKEW) the builder gives each memory a leaf of its own within the
# registers' arrivals. Hung on the nearest register leaves after the build,
# they made those leaves the lane's latest, and the ECO's split of them
# loaded the branches above.
set_wire_rc -clock -layer M5
set cts_options {}
source_tool_hook cts
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  {*}$cts_options

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. They are read again whenever
# the parasitics change, so that the pick follows the latencies being judged.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_clock_skew > $::env(STAGE_DIR)/cts_skew.rpt
set cts_setup [slack_ps max ss]
set cts_hold [slack_ps min]

# setup at the slow corner, then hold at every corner
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
limit_slvt_share $::env(SLVT_MAX_PCT)
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
read_sdc $::env(SDC)
set repaired_setup [slack_ps max ss]
set repaired_hold [slack_ps min]

# global route on the lane's own layers, with part of each layer held back
# for what the detailed router cannot fill around dense pins
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_ADJUST_LAYERS) $::env(ROUTE_ADJUSTMENT)
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/groute_congestion.rpt
set route_messages [utl::teeStringEnd]

estimate_parasitics -global_routing
read_sdc $::env(SDC)
set route_setup [slack_ps max ss]
set route_hold [slack_ps min]

# what the routes cost is repaired on them, and only the touched nets are routed again
if {$route_setup < 0 || [slack_ps min] < 0} {
  global_route -start_incremental
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  limit_slvt_share $::env(SLVT_MAX_PCT)
  global_connect
  detailed_placement
  check_placement
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/groute_congestion.rpt
  append route_messages [utl::teeStringEnd]
  estimate_parasitics -global_routing
  read_sdc $::env(SDC)
  set route_setup [slack_ps max ss]
  set route_hold [slack_ps min]
}
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/groute_timing.rpt
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $::env(STAGE_DIR)/groute_timing.rpt
}

save_stage groute

set summary [open $::env(STAGE_DIR)/groute_summary.txt w]
puts $summary [format "cts_setup_worst_slack_ps %.1f" $cts_setup]
puts $summary [format "cts_hold_worst_slack_ps %.1f" $cts_hold]
puts $summary [format "repaired_setup_worst_slack_ps %.1f" $repaired_setup]
puts $summary [format "repaired_hold_worst_slack_ps %.1f" $repaired_hold]
puts $summary [format "groute_setup_worst_slack_ps %.1f" $route_setup]
puts $summary [format "groute_hold_worst_slack_ps %.1f" $route_hold]
puts $summary [format "groute_slow_hold_worst_slack_ps %.1f" [slack_ps min ss]]
puts $summary [format "groute_fast_hold_worst_slack_ps %.1f" [slack_ps min ff]]
puts $summary [format "groute_fast_setup_worst_slack_ps %.1f" [slack_ps max ff]]
puts $summary "cell_count [llength [$block getInsts]]"
set route_report [open $::env(STAGE_DIR)/groute_route.txt w]
puts $route_report $route_messages
close $route_report
set overflow [route_overflow $route_messages]
if {$overflow eq ""} {
  close $summary
  utl::error FLW 21 "global route printed no final congestion table"
}
puts $summary "groute_overflow_tracks $overflow"
close $summary
source_tool_hook groute
puts [exec cat $::env(STAGE_DIR)/groute_summary.txt]
