source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/top_nets.tcl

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

# timing on the route stage's extracted wires; the constraints are read again
# because the port budgets follow the clock arrivals
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
read_sdc $::env(SDC)
set start_setup [slack_ps max ss]
set start_hold [slack_ps min]
puts [format "routed top: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# every cell as it stands, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the routes; the fill makes room for the new buffers
remove_fillers
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_ADJUST_LAYERS) $::env(ROUTE_ADJUSTMENT)
cut_capacity_under_straps $::env(STRAP_ADJUSTMENT)
set pass_through_wires [nets_behind [register_inputs u_pt_stage2.*]]
source_tool_hook top_layers
global_route -start_incremental

# Repairs can take out the buffer behind an input port, which must keep one;
# such a port gets a buffer at its pin, kept through the repairs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
    -buffer_name $name -net_name ${name}_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "ports: $port_buffers input buffers added"

repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
limit_slvt_share $::env(SLVT_MAX_PCT)
global_connect

# only new and resized cells move; the rest stay where they were routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# the wires of every net that reaches a new, resized or moved cell are routed again
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_cells cells new, resized or moved; wires of $destroyed of [dict size $touched] nets destroyed"
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/$::env(ECO_NAME)_congestion.rpt
set groute_messages [utl::teeStringEnd]
set overflow [route_overflow $groute_messages]
if {$overflow eq "" || $overflow > $::env(ROUTE_START_OVERFLOW)} {
  utl::error FLW 70 "global route overflow after the repair: '$overflow' tracks"
}

# fill, then the memories' pin strips for the detailed route alone, as in the route stage
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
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

lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
set route_options {}
source_tool_hook route
set route_messages ""
set counts {}
for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
  utl::teeStringBegin
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed [expr {$call - 1}] \
    -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $::env(STAGE_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1 {*}$route_options
  set messages [utl::teeStringEnd]
  append route_messages $messages
  set violations ""
  foreach line [split $messages "\n"] {
    regexp -nocase {number of violations\s*=\s*(\d+)} $line -> violations
  }
  if {$violations eq ""} {
    utl::error FLW 71 "detailed route call $call printed no violation count"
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
set route_log [open $::env(STAGE_DIR)/$::env(ECO_NAME)_messages.txt w]
puts $route_log $groute_messages
puts $route_log $route_messages
close $route_log

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set summary [open $::env(STAGE_DIR)/$::env(ECO_NAME)_summary.txt w]
puts $summary [format "start_setup_worst_slack_ps %.1f" $start_setup]
puts $summary [format "start_hold_worst_slack_ps %.1f" $start_hold]
puts $summary "changed_cells $changed_cells"
puts $summary "rerouted_nets [dict size $touched]"
puts $summary "hold_buffers $hold_buffers"
puts $summary "groute_overflow_tracks $overflow"
puts $summary "router_violations $violations"
puts $summary "router_calls [join $counts { }]"
puts $summary [format "slvt_pct %.1f" [slvt_share]]
puts $summary "cell_count [llength [$block getInsts]]"
close $summary

save_stage $::env(ECO_NAME)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(ECO_NAME).spef
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $::env(STAGE_DIR)/$::env(ECO_NAME).spef
}
read_sdc $::env(SDC)
set report $::env(STAGE_DIR)/$::env(ECO_NAME)_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $report
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $report
}
report_checks -path_delay max -corner ss -group_path_count 40 -endpoint_path_count 1 -format end \
  > $::env(STAGE_DIR)/$::env(ECO_NAME)_endpoints.rpt
report_checks -path_delay min -corner ff -group_path_count 40 -endpoint_path_count 1 -format end \
  >> $::env(STAGE_DIR)/$::env(ECO_NAME)_endpoints.rpt

set summary [open $::env(STAGE_DIR)/$::env(ECO_NAME)_summary.txt a]
foreach corner {ss ff} {
  puts $summary [format "eco_${corner}_setup_worst_slack_ps %.1f" [slack_ps max $corner]]
  puts $summary [format "eco_${corner}_hold_worst_slack_ps %.1f" [slack_ps min $corner]]
}
puts $summary [format "eco_setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $summary
puts [exec cat $::env(STAGE_DIR)/$::env(ECO_NAME)_summary.txt]
