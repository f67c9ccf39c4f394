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
proc plan_delays {tree name low high step} {
  set plans {}
  foreach child [dict get $tree children $name] {
    lassign $child input output
    lassign [subtree_span $tree [$output getName]] early late lane
    if {$early eq "" || $early >= $low - $step / 2.0} {
      continue
    }
    set buffers [expr {int(ceil(($low - $early) / $step))}]
    while {$buffers > 0 && $late + $buffers * $step > $high} {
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
  set input_name [signal_mterm $master INPUT]
  set output_name [signal_mterm $master OUTPUT]
  for {set index 0} {$index < $buffers} {incr index} {
    set inst [odb::dbInst_create $block $master clock_delay_${tag}_$index]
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
# Returns the figures before the edits and the number of edits.
proc trim_clock_tree {round} {
  set step $::env(CLOCK_TRIM_STEP)
  lassign [measure_clock_tree $round] figures tree low high mean lanes

  set edits 0
  foreach plan [plan_delays $tree [dict get $tree root] $low $high $step] {
    lassign $plan iterm buffers label
    insert_delay $iterm $buffers $::env(CLOCK_TRIM_BUFFER) r${round}_$edits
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
      insert_delay $leaf_input $buffers $::env(CLOCK_TRIM_BUFFER) r${round}_$edits
      puts [format "  clock trim %d: %s %.1f ps early, %d delay buffers ahead of its leaf" $round $lane $offset $buffers]
      incr edits
      continue
    }

    # a late lane's leaf buffer skips the buffer that feeds it
    set feeder [net_driver [$leaf_input getNet]]
    if {$feeder eq "" || ![liberty_flag [[$feeder getInst] getMaster] is_buffer]} {
      puts "  clock trim $round: $lane is late by [format %.1f [expr {-$offset}]] ps with no buffer to skip"
      continue
    }
    set feeder_input [[$feeder getInst] findITerm [signal_mterm [[$feeder getInst] getMaster] INPUT]]
    set gain [expr {[get_property [sink_pin $feeder] arrival_max_rise] - [get_property [sink_pin $feeder_input] arrival_max_rise]}]
    $leaf_input disconnect
    $leaf_input connect [$feeder_input getNet]
    if {[[$feeder_input getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$feeder_input getNet] getWire]
    }
    set buffers [expr {max(0, int(round(($gain + $offset) / $step)))}]
    if {$buffers > 0} {
      insert_delay $leaf_input $buffers $::env(CLOCK_TRIM_BUFFER) r${round}_$edits
    }
    puts [format "  clock trim %d: %s %.1f ps late, its leaf skips %s (%.1f ps) with %d delay buffers" $round $lane \
      [expr {-$offset}] [[$feeder getInst] getName] $gain $buffers]
    incr edits

    # the skipped buffer goes when nothing else hangs on it
    set feeder_net [$feeder getNet]
    if {[llength [clock_sinks $feeder_net]] == 0} {
      set feeder_inst [$feeder getInst]
      $feeder_input disconnect
      odb::dbInst_destroy $feeder_inst
      odb::dbNet_destroy $feeder_net
    }
  }
  list $figures $edits
}
