# The core clock's tree from its port down, as the router left it: every
# buffer, inverter or clock gate with its input pin and output net, every
# register's late arrival at SS, and every lane's clock pin. Memories ride
# on their leaves and are not counted.
proc core_clock_tree {} {
  global block
  set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
  set children [dict create]
  set registers [dict create]
  set lanes {}
  set queue [list $port_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set children [$net getName] {}
    dict set registers [$net getName] {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[$master getName] eq "dlbp_lane"} {
          lappend lanes $iterm
        }
        continue
      }
      if {[is_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend registers [$net getName] [get_property [sink_pin $iterm] arrival_max_rise]
        }
        continue
      }
      if {![liberty_flag $master is_buffer] && ![liberty_flag $master is_inverter] && ![string match ICG* [$master getName]]} {
        continue
      }
      set output [net_driver_of_inst $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      dict lappend children [$net getName] [list $iterm [$output getNet]]
      lappend queue [$output getNet]
    }
  }
  dict create root [$port_net getName] children $children registers $registers lanes $lanes
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# earliest and latest register under a net, and whether a lane hangs below it
proc subtree_span {tree name} {
  set arrivals [dict get $tree registers $name]
  set low [expr {[llength $arrivals] ? [tcl::mathfunc::min {*}$arrivals] : ""}]
  set high [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : ""}]
  set lane 0
  foreach iterm [dict get $tree lanes] {
    if {[[$iterm getNet] getName] eq $name} {
      set lane 1
    }
  }
  foreach child [dict get $tree children $name] {
    lassign [subtree_span $tree [[lindex $child 1] getName]] child_low child_high child_lane
    if {$child_low ne "" && ($low eq "" || $child_low < $low)} {
      set low $child_low
    }
    if {$child_high ne "" && ($high eq "" || $child_high > $high)} {
      set high $child_high
    }
    set lane [expr {$lane || $child_lane}]
  }
  list $low $high $lane
}

# Walks down from a net and plans a delay on the first branch whose registers
# can all move into the window [low, high] by whole delay buffers, with no
# lane below it. A branch that cannot move as one is split into its children.
# A stage can delay more than the step, so the latest register must stay
# under the window's top by the step times CLOCK_TRIM_STEP_SPREAD.
proc plan_delays {tree name low high step} {
  set plans {}
  foreach child [dict get $tree children $name] {
    lassign $child input output
    lassign [subtree_span $tree [$output getName]] early late lane
    if {$early eq "" || $early >= $low - $step / 2.0} {
      continue
    }
    set buffers [expr {int(ceil(($low - $early) / $step))}]
    while {$buffers > 0 && $late + $buffers * $step * $::env(CLOCK_TRIM_STEP_SPREAD) > $high} {
      incr buffers -1
    }
    if {!$lane && $buffers > 0 && $early + $buffers * $step >= $low - $step / 2.0} {
      lappend plans [list $input $buffers [format "%s %.1f to %.1f ps" [$output getName] $early $late]]
      continue
    }
    lappend plans {*}[plan_delays $tree [$output getName] $low $high $step]
  }
  return $plans
}

# a chain of delay buffers between a pin and the net that drives it, placed at the pin
proc insert_delay {iterm buffers master_name tag} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set source [$iterm getNet]
  lassign [iterm_centre $iterm] x y

  # A buffer in the row under a lane's edge, beside the leaf that drives the
  # lane's clock pin, was left with its input unreached (A20), so the chain
  # starts CLOCK_TRIM_BLOCK_MARGIN um outside every lane.
  set margin [expr {round($::env(CLOCK_TRIM_BLOCK_MARGIN) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set input_name [signal_mterm $master INPUT]
  set output_name [signal_mterm $master OUTPUT]
  for {set index 0} {$index < $buffers} {incr index} {
    set inst [odb::dbInst_create $block $master clock_delay_${tag}_$index]
    if {$inst eq "NULL"} {
      utl::error FLW 79 "cannot create clock_delay_${tag}_$index"
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_delay_${tag}_${index}_net]
    $net setSigType CLOCK
    if {[$source getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$source getNonDefaultRule]
    }
    [$inst findITerm $input_name] connect $source
    [$inst findITerm $output_name] connect $net
    set source $net
  }
  $iterm disconnect
  $iterm connect $source
}

# the late clock tree latency inside the lane at SS, from its view
proc lane_view_latency {} {
  set handle [open $::env(LANE_VIEWS)/dlbp_lane_ss.lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0 || ![regexp {values\("([-0-9.]+)} [string range $text $arc end] -> latency]} {
    utl::error FLW 75 "the lane's SS view gives no max_clock_tree_path on clk"
  }
  return $latency
}

# The registers' late arrivals at SS against the window below the latest,
# and each lane's, taken at its pin's arrival plus the view's latest latency
# plus CLOCK_TRIM_LANE_OFFSET. Without the offset, flat timing of the
# hierarchy placed each lane's registers 9 to 10 ps later against the top's
# than this measure did (A19, H15).
proc measure_clock_tree {round} {
  set window $::env(CLOCK_TRIM_WINDOW)
  set tree [core_clock_tree]
  set arrivals {}
  dict for {name values} [dict get $tree registers] {
    lappend arrivals {*}$values
  }
  set high [tcl::mathfunc::max {*}$arrivals]
  set low [expr {$high - $window}]
  if {[info exists ::clock_trim_window]} {
    set low [lindex $::clock_trim_window 0]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set early_count [llength [lmap arrival $arrivals {expr {$arrival < $low ? $arrival : [continue]}}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set figures [format "round %d: %d registers %.1f to %.1f ps, mean %.1f ps, %d before %.1f ps" $round \
    [llength $arrivals] $earliest $high $mean $early_count $low]
  set internal [expr {[lane_view_latency] + $::env(CLOCK_TRIM_LANE_OFFSET)}]
  set lanes {}
  foreach iterm [dict get $tree lanes] {
    set arrival [expr {[get_property [sink_pin $iterm] arrival_max_rise] + $internal}]
    append figures [format ", %s %.1f ps" [[$iterm getInst] getName] $arrival]
    lappend lanes [list $iterm $arrival]
  }
  list $figures $tree $low $high $mean $lanes
}

# One round of the trim: delays the early branches of the top and moves each
# lane's clock pin towards the top's mean, where the ports' budgets start.
# The window stays where the first round put it, so that a stage that came
# out longer than planned cannot move it up. Returns the figures before the
# edits and the number of edits.
proc trim_clock_tree {round} {
  set step $::env(CLOCK_TRIM_STEP)
  lassign [measure_clock_tree $round] figures tree low high mean lanes
  if {![info exists ::clock_trim_window]} {
    set ::clock_trim_window [list $low $high]
  }
  lassign $::clock_trim_window low high

  set edits 0
  foreach plan [plan_delays $tree [dict get $tree root] $low $high $step] {
    lassign $plan iterm buffers label
    insert_delay $iterm $buffers $::env(CLOCK_TRIM_BUFFER) $::env(ECO_NAME)_r${round}_$edits
    puts "  clock trim $round: $buffers delay buffers ahead of $label"
    incr edits
  }

  foreach entry $lanes {
    lassign $entry iterm arrival
    set lane [[$iterm getInst] getName]
    set leaf [net_driver [$iterm getNet]]
    if {$leaf eq "" || ![liberty_flag [[$leaf getInst] getMaster] is_buffer]} {
      puts "  clock trim $round: $lane is not on a buffer of its own and is left"
      continue
    }
    set leaf_input [[$leaf getInst] findITerm [signal_mterm [[$leaf getInst] getMaster] INPUT]]
    set offset [expr {$mean - $arrival}]
    if {abs($offset) < $step / 2.0} {
      continue
    }
    if {$offset > 0} {
      set buffers [expr {int(round($offset / $step))}]
      insert_delay $leaf_input $buffers $::env(CLOCK_TRIM_BUFFER) $::env(ECO_NAME)_r${round}_$edits
      puts [format "  clock trim %d: %s %.1f ps early, %d delay buffers ahead of its leaf" $round $lane $offset $buffers]
      incr edits
      continue
    }

    # A late lane stays. Skipping the buffer that feeds its leaf hung the
    # leaf on a net 170 um away in B17, in a round after which the top's
    # latest register came 41 ps later. The top's delayed branches move its
    # mean towards the lane instead.
    puts [format "  clock trim %d: %s %.1f ps late, left" $round $lane [expr {-$offset}]]
  }
  list $figures $edits
}
