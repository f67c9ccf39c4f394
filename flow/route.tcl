source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_DIR)/groute.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The memories' pins are 24 nm squares on their edge, some of them level with
# a supply bar that starts 24 nm inside. Where an M5 track runs over the pin
# column the router drops a via onto such a pin, and the via's M4 reaches the
# bar. A strip of M5 obstruction over each pin column, kept for the detailed
# route only, leaves every pin to be entered along M4.
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.024 * $dbu)}]
set pin_strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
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

# start only from a global route without overflow and with slack near met;
# the guides are those that the timing was repaired against
set summary_file [open $::env(STAGE_DIR)/groute_summary.txt]
set start_overflow ""
regexp {groute_overflow_tracks (\d+)} [read $summary_file] -> start_overflow
close $summary_file
set guided_nets 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided_nets
  }
}
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set start_setup [slack_ps max ss]
set start_hold [slack_ps min]
puts [format "before detailed routing: %d nets with guides, overflow %s tracks, setup %.1f ps, hold %.1f ps" \
  $guided_nets $start_overflow $start_setup $start_hold]
if {$guided_nets == 0} {
  utl::error FLW 54 "the database holds no global route guides"
}
if {$start_overflow eq "" || $start_overflow > 0} {
  utl::error FLW 50 "global route overflow before detailed routing: '$start_overflow' tracks"
}
if {$start_setup < $::env(ROUTE_START_SLACK) || $start_hold < $::env(ROUTE_START_SLACK)} {
  utl::error FLW 51 [format "slack before detailed routing (setup %.1f ps, hold %.1f ps) is under %s ps" \
    $start_setup $start_hold $::env(ROUTE_START_SLACK)]
}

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
    -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1 {*}$route_options
  set messages [utl::teeStringEnd]
  append route_messages $messages

  # the last count that the router printed is the one it ended with
  set violations ""
  foreach line [split $messages "\n"] {
    regexp -nocase {number of violations\s*=\s*(\d+)} $line -> violations
  }
  if {$violations eq ""} {
    utl::error FLW 52 "detailed route call $call printed no violation count"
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
set route_log [open $::env(STAGE_DIR)/route_messages.txt w]
puts $route_log $route_messages
close $route_log

set wire_length ""
foreach line [split $messages "\n"] {
  regexp -nocase {^total wire length\s*=\s*([0-9.]+)\s*um} $line -> wire_length
}
if {$wire_length eq ""} {
  utl::error FLW 53 "the router printed no wire length"
}

# the kit has no antenna rules, so this only confirms a clean count
set antenna_violations [check_antennas -report_file $::env(STAGE_DIR)/route_antenna.rpt]

# the router's figures are written first, so that a route that extraction
# refuses still reports them
set summary [open $::env(STAGE_DIR)/route_summary.txt w]
puts $summary "start_overflow_tracks $start_overflow"
puts $summary [format "start_setup_worst_slack_ps %.1f" $start_setup]
puts $summary [format "start_hold_worst_slack_ps %.1f" $start_hold]
puts $summary "router_violations $violations"
puts $summary "router_calls [join $counts { }]"
puts $summary "antenna_violations $antenna_violations"
puts $summary "wire_length_um $wire_length"
close $summary

# fill the rows in the implant of each row; these cells carry only the rails,
# so routed wires stay clean
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage route

# timing on extracted parasitics, one file for both corners as the kit has one set of rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/route.spef
}
read_sdc $::env(SDC)
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/route_timing.rpt
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $::env(STAGE_DIR)/route_timing.rpt
}
report_clock_skew >> $::env(STAGE_DIR)/route_timing.rpt

set summary [open $::env(STAGE_DIR)/route_summary.txt a]
foreach corner {ss ff} {
  puts $summary [format "route_${corner}_setup_worst_slack_ps %.1f" [slack_ps max $corner]]
  puts $summary [format "route_${corner}_hold_worst_slack_ps %.1f" [slack_ps min $corner]]
}
close $summary
puts [exec cat $::env(STAGE_DIR)/route_summary.txt]
