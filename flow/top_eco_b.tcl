source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/top_nets.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/pin_contacts.tcl
source $::env(FLOW_DIR)/clock_trim.tcl
source $::env(PIN_CONTACTS)

# lane views, one for each corner of the session
foreach corner $::env(CORNERS) {
  set view [string tolower $corner]
  read_liberty -corner $view $::env(LANE_VIEWS)/dlbp_lane_$view.lib
}

read_db $::env(ROUTE_DB)
source_tool_hook top_logic
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
read_sdc $::env(SDC)
set start_setup [slack_ps max ss]
set start_hold [slack_ps min]
puts [format "second round's layout: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# Legalizes the new and resized cells with the rest locked, fills, and routes
# again every net that reaches one of them or has lost its wires, inside the
# incremental global route begun before the edits. As in the route stage, the
# memories' pin strips on M5 hold for the detailed route alone. The lanes get
# none: their pins span their whole width.
proc route_edits {cells nets report} {
  upvar $nets touched
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement

  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set overflow [route_overflow [utl::teeStringEnd]]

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
      set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
      set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
    }
    set outline [$inst getBBox]
    lappend pin_strips [odb::dbObstruction_create $block $m5 [expr {$left - $reach}] [$outline yMin] \
      [expr {$right + $reach}] [$outline yMax]]
  }

  lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
  set route_options {}
  source_tool_hook route
  set counts {}
  for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
    utl::teeStringBegin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed [expr {$call - 1}] \
      -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $report -verbose 1 {*}$route_options
    set violations [router_violations [utl::teeStringEnd]]
    if {$violations eq ""} {
      utl::error FLW 126 "detailed route call $call printed no violation count"
    }
    lappend counts $violations
    if {$violations == 0 || ($call > 1 && $violations > [lindex $counts end-1])} {
      break
    }
  }
  foreach strip $pin_strips {
    odb::dbObstruction_destroy $strip
  }
  puts "[dict size $touched] nets routed again, overflow '$overflow' tracks, router calls: $counts"
  list $overflow $counts
}

# routing as in the route stage
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_ADJUST_LAYERS) $::env(ROUTE_ADJUSTMENT)
cut_capacity_under_straps $::env(STRAP_ADJUSTMENT)
set pass_through_wires [nets_behind [register_inputs u_pt_stage2.*]]
source_tool_hook top_layers
global_route -start_incremental -allow_congestion
set touched [dict create]

# Flat timing of B23's hierarchy put its latest register 9 ps after every
# other (H19): one register on the output of a clock gate that a buffer with
# no other load drives. Such a register's branch is pulled earlier by taking
# that buffer out, as long as the register stands CLOCK_PULL_GAP ps after the
# next branch.
set tree [core_clock_tree]
set leaves {}
dict for {name arrivals} [dict get $tree registers] {
  if {[llength $arrivals] > 0} {
    lappend leaves [list $name [tcl::mathfunc::max {*}$arrivals]]
  }
}
set leaves [lsort -real -decreasing -index 1 $leaves]
set pulled {}
for {set index 0} {$index < [llength $leaves] - 1} {incr index} {
  lassign [lindex $leaves $index] name late
  set next [lindex $leaves $index+1 1]
  if {$late - $next <= $::env(CLOCK_PULL_GAP)} {
    break
  }

  # up through clock gates and nets with one load to the first buffer whose output has no other load
  set net [$block findNet $name]
  set bypass ""
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[liberty_flag $master is_buffer] && [llength [clock_sinks $net]] == 1} {
      set bypass $inst
    }
    break
  }
  if {$bypass eq ""} {
    puts [format "latest leaf %s at %.1f ps, %.1f ps after the next, has no buffer to take out" $name $late [expr {$late - $next}]]
    continue
  }
  set input [[$bypass findITerm [signal_mterm [$bypass getMaster] INPUT]] getNet]
  set output [[$bypass findITerm [signal_mterm [$bypass getMaster] OUTPUT]] getNet]
  set sinks [clock_sinks $output]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  lappend pulled [format "%s at %.1f ps, %.1f ps after the next: %s (%s) taken out" $name $late [expr {$late - $next}] \
    [$bypass getName] [[$bypass getMaster] getName]]
  odb::dbInst_destroy $bypass
  odb::dbNet_destroy $output
  dict set touched [$input getName] $input
}
puts "branches pulled: [llength $pulled]"
foreach line $pulled {
  puts "  $line"
}

# Flat timing of the hierarchy takes a lane register as the reference of the
# port budgets, and so loses the credit of the clock path that the top's own
# reference shares with the port registers: the mapper stream's outputs read
# up to 43 ps less hold slack at FF there than in this session (B23). Each
# output that flat timing of the input layout finds under FLAT_HOLD_TARGET ps
# gets a minimum output delay here that asks the hold repair for its shortfall
# at the corner where flat timing finds it shortest, and the constraints are
# read again afterwards. The same buffers delay more at a slower corner.
set flat [dict create]
set handle [open $::env(FLAT_PORTS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3 || ![string is double [lindex $line 2]]} {
    utl::error FLW 120 "flat port timing: unreadable line '$line'"
  }
  lassign $line corner port slack
  dict set flat $port $corner $slack
}
close $handle
if {[dict size $flat] == 0} {
  utl::error FLW 121 "flat port timing in $::env(FLAT_PORTS) names no port"
}

set target $::env(FLAT_HOLD_TARGET)
set core_side [at_mean_arrival clk]
set padded {}
dict for {port corners} $flat {
  set worst ""
  dict for {corner slack} $corners {
    if {$worst eq "" || $slack < [dict get $corners $worst]} {
      set worst $corner
    }
  }
  set slack [dict get $corners $worst]
  if {$slack >= $target} {
    continue
  }
  set paths [find_timing_paths -to [get_ports $port] -path_delay min -corner $worst]
  if {[llength $paths] == 0} {
    utl::error FLW 122 "no hold path to $port at $worst in this session"
  }
  set gap [expr {[get_property [lindex $paths 0] slack] - $slack}]
  set_output_delay {*}$core_side -min [expr {-($gap + $target)}] [get_ports $port]
  lappend padded [format "%s %.1f ps at %s in flat timing, %.1f ps more here" $port $slack $worst $gap]
}
puts "output ports under $target ps of hold in flat timing: [llength $padded]"
foreach line $padded {
  puts "  $line"
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(SDC)
limit_slvt_share $::env(SLVT_MAX_PCT)
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set cells $name $inst
  }
}
puts "hold repair: [dict size $cells] cells new or resized"

lassign [route_edits $cells touched $::env(STAGE_DIR)/$::env(ECO_NAME)_drc.rpt] overflow counts
set violations [lindex $counts end]
if {$violations > 0} {
  utl::error FLW 123 "$violations router violations after the ECO's routes"
}
set enclosed [enclosed_contacts $pin_contacts]
if {[llength $enclosed] > 0} {
  utl::error FLW 124 "[llength $enclosed] pin contacts walled in by M1: [lmap entry $enclosed {join [lrange $entry 0 1] /}]"
}

# The west column's ground current, and lane 0's west edge's, returns over
# the M8 pairs to the first column of VSS bumps, 30 to 40 um east, while the
# VDD bumps stand 10 to 20 um away, and the reserved band leaves the column's
# north part two M8 stubs (B23: 57.2 mV on VSS at the column's north end,
# 34.7 mV on VDD there). Every free M8 track between the pairs from the die's
# west edge to that bump column gets a VSS strap, joined to each VSS strap of
# M9 that it crosses. Nothing below M8 changes, so no stack enters the
# reserved band or the tracks of M6 and M7.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vss [$block findNet VSS]
set swire [lindex [$vss getSWires] 0]
set strap_width [expr {round(0.8 * $dbu)}]
set strap_space [expr {round(1.0 * $dbu)}]
set reach [expr {round($::env(GROUND_STRAP_END) * $dbu)}]

set m9_straps {}
set strap_via ""
foreach box [$swire getWires] {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$strap_via eq "" && $via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [$box getDY] == $strap_width} {
      set strap_via $via
    }
    continue
  }
  if {[$box getTechLayer] eq $m9 && [$box getDY] > [$box getDX] && [$box xMin] < $reach} {
    lappend m9_straps [list [$box xMin] [$box xMax]]
  }
}
if {$strap_via eq "" || [llength $m9_straps] == 0} {
  utl::error FLW 125 "no VSS via from M8 to M9 or no VSS strap on M9 west of $::env(GROUND_STRAP_END) um"
}
set west ""
foreach box [$swire getWires] {
  if {![$box isVia] && [$box getTechLayer] eq $m8} {
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
  }
}
set east [tcl::mathfunc::max {*}[lmap strap $m9_straps {lindex $strap 1}]]

# the M8 shapes of either net that reach into that span, with their spacing
set taken {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box xMax] > $west - $strap_space && [$box xMin] < $east + $strap_space} {
        lappend taken [list [expr {[$box yMin] - $strap_space}] [expr {[$box yMax] + $strap_space}]]
      }
    }
  }
}
set core [$block getCoreArea]
set low [$core yMin]
set straps_added 0
set vias_added 0
foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$core yMax] [$core yMax]]]] {
  lassign $interval bottom top
  for {set y $low} {$y + $strap_width <= $bottom} {incr y [expr {$strap_width + $strap_space}]} {
    odb::dbSBox_create $swire $m8 $west $y $east [expr {$y + $strap_width}] STRIPE
    incr straps_added
    foreach strap $m9_straps {
      odb::dbSBox_create $swire $strap_via [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] [expr {$y + $strap_width / 2}] STRIPE
      incr vias_added
    }
  }
  set low [expr {max($low, $top)}]
}
puts [format "ground straps: %d on M8 from %.2f to %.2f um, %d vias to M9" $straps_added \
  [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] $vias_added]

save_stage $::env(ECO_NAME)

extract_and_time $::env(STAGE_DIR)/$::env(ECO_NAME).spef
set report $::env(STAGE_DIR)/$::env(ECO_NAME)_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $report
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $report
}
lassign [measure_clock_tree 0] figures

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set summary [open $::env(STAGE_DIR)/$::env(ECO_NAME)_summary.txt w]
puts $summary [format "start_setup_worst_slack_ps %.1f" $start_setup]
puts $summary [format "start_hold_worst_slack_ps %.1f" $start_hold]
puts $summary "branches_pulled [llength $pulled]"
foreach line $pulled {
  puts $summary "  $line"
}
puts $summary "flat_hold_ports_padded [llength $padded]"
puts $summary "cells_added_or_resized [dict size $cells]"
puts $summary "hold_buffers $hold_buffers"
puts $summary "groute_overflow_tracks $overflow"
puts $summary "router_calls [join $counts { }]"
puts $summary "ground_straps $straps_added"
puts $summary "ground_vias $vias_added"
puts $summary "clock_tree $figures"
foreach corner [string tolower $::env(CORNERS)] {
  puts $summary [format "eco_${corner}_setup_worst_slack_ps %.1f" [slack_ps max $corner]]
  puts $summary [format "eco_${corner}_hold_worst_slack_ps %.1f" [slack_ps min $corner]]
}
puts $summary [format "slvt_pct %.1f" [slvt_share]]
puts $summary "cell_count [llength [$block getInsts]]"
close $summary
puts [exec cat $::env(STAGE_DIR)/$::env(ECO_NAME)_summary.txt]
