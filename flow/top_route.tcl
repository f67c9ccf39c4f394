source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/top_nets.tcl

# lane views, one for each corner of the session
foreach corner $::env(CORNERS) {
  set view [string tolower $corner]
  read_liberty -corner $view $::env(LANE_VIEWS)/dlbp_lane_$view.lib
}

read_db $::env(GROUTE_DB)
source_tool_hook top_logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# the global route of the tree stage, with the upper-layer rules of its nets
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_ADJUST_LAYERS) $::env(ROUTE_ADJUSTMENT)
cut_capacity_under_straps $::env(STRAP_ADJUSTMENT)
set pass_through_wires [nets_behind [register_inputs u_pt_stage2.*]]
source_tool_hook top_layers
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set start_setup [slack_ps max ss]
set start_hold [slack_ps min]
set start_fast_hold [slack_ps min ff]
puts [format "from the global route: setup %.1f ps, hold %.1f ps (FF %.1f ps)" $start_setup $start_hold $start_fast_hold]

# hold at both corners on the global routes, setup kept; only the touched
# nets are routed again
global_route -start_incremental
if {$start_setup < 0} {
  repair_timing -setup -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
limit_slvt_share $::env(SLVT_MAX_PCT)
global_connect
detailed_placement
check_placement
set_thread_count $::env(GROUTE_THREADS)
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(STAGE_DIR)/top_route_congestion.rpt
set groute_messages [utl::teeStringEnd]

# a few gcells left over by the incremental route clear in a route of every net
if {[route_overflow $groute_messages] > 0} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/top_route_congestion.rpt
  append groute_messages [utl::teeStringEnd]
}
set_thread_count $::env(THREADS)
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set repaired_setup [slack_ps max ss]
set repaired_hold [slack_ps min]
set overflow [route_overflow $groute_messages]
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/top_route_start.rpt
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $::env(STAGE_DIR)/top_route_start.rpt
}
puts [format "after hold repair: %d hold buffers, setup %.1f ps, hold %.1f ps, overflow '%s' tracks" \
  $hold_buffers $repaired_setup $repaired_hold $overflow]

set summary [open $::env(STAGE_DIR)/top_route_summary.txt w]
puts $summary [format "start_setup_worst_slack_ps %.1f" $start_setup]
puts $summary [format "start_hold_worst_slack_ps %.1f" $start_hold]
puts $summary [format "repaired_setup_worst_slack_ps %.1f" $repaired_setup]
puts $summary [format "repaired_hold_worst_slack_ps %.1f" $repaired_hold]
puts $summary "hold_buffers $hold_buffers"
puts $summary "groute_overflow_tracks $overflow"
puts $summary [format "slvt_pct %.1f" [slvt_share]]
puts $summary "cell_count [llength [$block getInsts]]"
close $summary

# detailed routing starts only from a global route without overflow and with
# slack near met
if {$overflow eq "" || $overflow > $::env(ROUTE_START_OVERFLOW)} {
  utl::error FLW 60 "global route overflow before detailed routing: '$overflow' tracks"
}
if {$repaired_setup < $::env(ROUTE_START_SLACK) || $repaired_hold < $::env(ROUTE_START_SLACK)} {
  utl::error FLW 61 [format "slack before detailed routing (setup %.1f ps, hold %.1f ps) is under %s ps" \
    $repaired_setup $repaired_hold $::env(ROUTE_START_SLACK)]
}

# The memories' pins are 24 nm squares on their west edge, some of them level
# with a supply bar that starts 24 nm inside, and a via dropped from M5 onto
# such a pin reaches the bar. A strip of M5 obstruction over each memory's pin
# column, kept for the detailed route only, leaves every pin to be entered
# along M4. The lanes' pins need no strip.
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.024 * $dbu)}]
set pin_strips {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set left ""
  set right ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$left eq "" || [$box xMin] < $left} {
      set left [$box xMin]
    }
    if {$right eq "" || [$box xMax] > $right} {
      set right [$box xMax]
    }
  }
  set outline [$inst getBBox]
  lappend pin_strips [odb::dbObstruction_create $block $m5 [expr {$left - $reach}] [$outline yMin] \
    [expr {$right + $reach}] [$outline yMax]]
}

# fill first, so that the router sees the rows as they will stay
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# detailed route; a further call goes on from the wires of the last with
# another seed, and calls end once the count is clean or grows
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
set route_options {}
source_tool_hook route
set route_messages ""
set counts {}
for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
  utl::teeStringBegin
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed [expr {$call - 1}] \
    -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $::env(STAGE_DIR)/top_route_drc.rpt -verbose 1 {*}$route_options
  set messages [utl::teeStringEnd]
  append route_messages $messages

  # the last count that the router printed is the one it ended with
  set violations ""
  foreach line [split $messages "\n"] {
    regexp -nocase {number of violations\s*=\s*(\d+)} $line -> violations
  }
  if {$violations eq ""} {
    utl::error FLW 62 "detailed route call $call printed no violation count"
  }
  lappend counts $violations
  puts "detailed route call $call: $violations violations"
  if {$violations == 0 || ($call > 1 && $violations > [lindex $counts end-1])} {
    break
  }
}
foreach strip $pin_strips {
  odb::dbObstruction_destroy $strip
}
set route_log [open $::env(STAGE_DIR)/top_route_messages.txt w]
puts $route_log $groute_messages
puts $route_log $route_messages
close $route_log

set wire_length ""
foreach line [split $messages "\n"] {
  regexp -nocase {^total wire length\s*=\s*([0-9.]+)\s*um} $line -> wire_length
}
if {$wire_length eq ""} {
  utl::error FLW 63 "the router printed no wire length"
}

# the kit has no antenna rules, so this only confirms a clean count
set antenna_violations [check_antennas -report_file $::env(STAGE_DIR)/top_route_antenna.rpt]

set summary [open $::env(STAGE_DIR)/top_route_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "router_calls [join $counts { }]"
puts $summary "antenna_violations $antenna_violations"
puts $summary "wire_length_um $wire_length"
close $summary

save_stage top_route

# timing on extracted parasitics, one file for both corners as the kit has one set of rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/top_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/top_route.spef
}
read_sdc $::env(SDC)
set report $::env(STAGE_DIR)/top_route_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $report
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $report
}
report_checks -path_delay max -corner ss -group_path_count 40 -endpoint_path_count 1 -format end \
  > $::env(STAGE_DIR)/top_route_endpoints.rpt
report_checks -path_delay min -corner ff -group_path_count 40 -endpoint_path_count 1 -format end \
  >> $::env(STAGE_DIR)/top_route_endpoints.rpt
report_clock_skew -digits 1 >> $report

set summary [open $::env(STAGE_DIR)/top_route_summary.txt a]
foreach corner {ss ff} {
  puts $summary [format "route_${corner}_setup_worst_slack_ps %.1f" [slack_ps max $corner]]
  puts $summary [format "route_${corner}_hold_worst_slack_ps %.1f" [slack_ps min $corner]]
}
puts $summary [format "route_setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary
puts [exec cat $::env(STAGE_DIR)/top_route_summary.txt]
