source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_DIR)/route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# markers left by the route stage
set markers {}
set report [open $::env(STAGE_DIR)/route_drc.rpt]
set marker_nets {}
set listed 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^violation type:} $line]} {
    incr listed
  }
  if {[regexp {srcs:(.*)} $line -> sources]} {
    set marker_nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend marker_nets $name
    }
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x1 y1 x2 y2 layer]} {
    lappend markers [list $layer $marker_nets {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
}
close $report
if {[llength $markers] != $listed} {
  utl::error FLW 56 "route_drc.rpt lists $listed violations, of which [llength $markers] could be read"
}
puts "[llength $markers] markers in route_drc.rpt"

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2}
}

# cells and nets around each marker
set reach [expr {round($::env(FIX_REACH) * $dbu)}]
set clear [expr {round($::env(FIX_CLEAR) * $dbu)}]
set window [expr {round($::env(FIX_WINDOW) * $dbu)}]
set moved [dict create]
set marker_x [dict create]
set fillers [dict create]
set touched [dict create]
foreach marker $markers {
  lassign $marker layer nets x1 y1 x2 y2
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      if {[overlaps $box [expr {$x1 - $clear}] [expr {$y1 - $clear}] [expr {$x2 + $clear}] [expr {$y2 + $clear}]]} {
        dict set fillers [$inst getName] $inst
      }
    } elseif {![$inst isFixed] && ![$master isBlock]
              && [overlaps $box [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]} {
      dict set moved [$inst getName] $inst
      dict set marker_x [$inst getName] [expr {($x1 + $x2) / 2}]
    }
  }

  # nets whose wires pass over the marker give way too
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]
        || ![overlaps [$wire getBBox] [expr {$x1 - $window}] [expr {$y1 - $window}] [expr {$x2 + $window}] [expr {$y2 + $window}]]} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[overlaps $shape [expr {$x1 - $window}] [expr {$y1 - $window}] [expr {$x2 + $window}] [expr {$y2 + $window}]]} {
        dict set touched [$net getName] $net
        break
      }
    }
  }
}
foreach inst [dict values $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "cells to move: [lsort [dict keys $moved]]"
puts "fillers removed: [dict size $fillers]"
puts "nets to route again: [lsort [dict keys $touched]]"

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_ADJUST_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental -allow_congestion

# move the cells by the marker; every other cell is locked so the legalizer
# cannot shift it under wires that stay
foreach inst [dict values $fillers] {
  odb::dbInst_destroy $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Each cell is pushed FIX_SHIFT um along its row away from the marker and
# then legalized, because the legalizer leaves a legal cell where it is.
set shift [expr {round($::env(FIX_SHIFT) * $dbu)}]
set locations [dict create]
dict for {name inst} $moved {
  lassign [$inst getLocation] x y
  dict set locations $name [list $x $y]
  set box [$inst getBBox]
  set direction [expr {[$box xMin] + [$box xMax] < 2 * [dict get $marker_x $name] ? -1 : 1}]
  $inst setLocation [expr {$x + $direction * $shift}] $y
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name inst} $moved {
  lassign [dict get $locations $name] x y
  lassign [$inst getLocation] new_x new_y
  puts [format "%s moved by (%.3f, %.3f) um" $name [expr {($new_x - $x) / double($dbu)}] [expr {($new_y - $y) / double($dbu)}]]
}

# The gaps are filled again before routing. Routed with them empty, the
# router reported 2,553 markers, nearly all of them M1 spacing.
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set global_messages [utl::teeStringEnd]
set overflow [route_overflow $global_messages]

# the memories' pin strips of the route stage
set m5 [[ord::get_db_tech] findLayer M5]
set pin_reach [expr {round(0.024 * $dbu)}]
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
  lappend pin_strips [odb::dbObstruction_create $block $m5 [expr {$left - $pin_reach}] [$outline yMin] \
    [expr {$right + $pin_reach}] [$outline yMax]]
}

# route the touched nets around the wires that stay
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
set route_options {}
source_tool_hook route
set counts {}
set route_messages ""
for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
  utl::teeStringBegin
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed [expr {$call - 1}] \
    -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $::env(STAGE_DIR)/route_fix_drc.rpt -verbose 1 {*}$route_options
  set messages [utl::teeStringEnd]
  append route_messages $messages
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
set route_log [open $::env(STAGE_DIR)/route_fix_messages.txt w]
puts $route_log $route_messages
close $route_log

# check of the whole lane
utl::teeStringBegin
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -check_only \
  -output_drc $::env(STAGE_DIR)/route_fix_drc.rpt -verbose 1
set messages [utl::teeStringEnd]
set violations ""
foreach line [split $messages "\n"] {
  regexp -nocase {number of violations\s*=\s*(\d+)} $line -> violations
}
if {$violations eq ""} {
  utl::error FLW 55 "the check of the repaired route printed no violation count"
}

set antenna_violations [check_antennas -report_file $::env(STAGE_DIR)/route_fix_antenna.rpt]

set summary [open $::env(STAGE_DIR)/route_fix_summary.txt w]
puts $summary "markers_in [llength $markers]"
puts $summary "cells_moved [dict size $moved]"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "fix_overflow_tracks $overflow"
puts $summary "router_calls [join $counts { }]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_violations"
close $summary

save_stage route_fix

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/route_fix.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(STAGE_DIR)/route_fix.spef
}
read_sdc $::env(SDC)
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/route_fix_timing.rpt
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $::env(STAGE_DIR)/route_fix_timing.rpt
}

set summary [open $::env(STAGE_DIR)/route_fix_summary.txt a]
foreach corner {ss ff} {
  puts $summary [format "route_${corner}_setup_worst_slack_ps %.1f" [slack_ps max $corner]]
  puts $summary [format "route_${corner}_hold_worst_slack_ps %.1f" [slack_ps min $corner]]
}
close $summary
puts [exec cat $::env(STAGE_DIR)/route_fix_summary.txt]
