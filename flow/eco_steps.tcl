proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_mterm {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return [$mterm getName]
    }
  }
  return ""
}

proc liberty_flag {master flag} {
  set cells [get_lib_cells -quiet */[$master getName]]
  if {[llength $cells] == 0} {
    return 0
  }
  return [get_property [lindex $cells 0] $flag]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# greatest rising or falling slew at a pin, in ps, at one corner
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach range [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
    foreach value [split $range :] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Leaf nets are those of the registers' clock pins; every load on them
# counts, so that an SRAM's second clock pin is measured too.
proc clock_leaf_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_nets -of_objects $pin]]
    dict set nets $name [$block findNet $name]
  }
  return $nets
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# worst clock pin slew of each leaf net, and of the whole lane
proc leaf_slews {corner} {
  set slews [dict create]
  dict for {name net} [clock_leaf_nets] {
    set worst 0.0
    foreach iterm [clock_sinks $net] {
      set worst [expr {max($worst, [pin_slew [sink_pin $iterm] $corner])}]
    }
    dict set slews $name $worst
  }
  return $slews
}

proc clock_slew_figures {corner limit} {
  set worst 0.0
  set worst_pin ""
  set pins 0
  set over 0
  dict for {name net} [clock_leaf_nets] {
    foreach iterm [clock_sinks $net] {
      set slew [pin_slew [sink_pin $iterm] $corner]
      incr pins
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  list $worst $worst_pin $pins $over
}

# clock arrival at the slow corner: registers' mean and extremes, and the macros' latest
proc clock_latency_figures {} {
  set sum 0.0
  set count 0
  set register_min ""
  set register_max ""
  set macro_max ""
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set macro_max [expr {$macro_max eq "" ? $arrival : max($macro_max, $arrival)}]
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    set register_min [expr {$register_min eq "" ? $arrival : min($register_min, $arrival)}]
    set register_max [expr {$register_max eq "" ? $arrival : max($register_max, $arrival)}]
  }
  list [expr {$sum / $count}] $register_min $register_max $macro_max
}

# extraction read back for every corner, as the route stage does it
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner [string tolower $::env(CORNERS)] {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC)
}

proc write_figures {file prefix} {
  set limit $::env(CLOCK_SLEW_LIMIT)
  foreach corner [string tolower $::env(CORNERS)] {
    puts $file [format "${prefix}_${corner}_setup_worst_slack_ps %.1f" [slack_ps max $corner]]
    puts $file [format "${prefix}_${corner}_hold_worst_slack_ps %.1f" [slack_ps min $corner]]
  }
  foreach corner {tt ss} {
    lassign [clock_slew_figures $corner $limit] worst pin pins over
    puts $file [format "${prefix}_${corner}_clock_slew_ps %.1f %s" $worst $pin]
    puts $file "${prefix}_${corner}_clock_pins_over_${limit}_ps $over of $pins"
  }
  lassign [clock_latency_figures] mean low high macro
  puts $file [format "${prefix}_ss_register_clock_latency_ps %.1f mean, %.1f to %.1f" $mean $low $high]
  puts $file [format "${prefix}_ss_macro_clock_latency_max_ps %.1f" $macro]
}

# Legalizes the unlocked cells, fills, and routes the touched nets again
# inside the incremental global route that the caller began before its edits.
proc settle_and_route {cells nets report} {
  upvar $nets touched
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Every filler goes, so that the legalizer finds the free sites nearest to
  # each cell; the rows are filled again before routing.
  remove_fillers

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set locations [dict create]
  dict for {name inst} $cells {
    dict set locations $name [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0.0
  dict for {name inst} $cells {
    lassign [dict get $locations $name] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    set moved [expr {max($moved, $distance)}]
    if {$distance > 2.0} {
      puts [format "%s moved %.2f um by legalization" $name $distance]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts [format "%d cells legalized, largest move %.2f um" [dict size $cells] $moved]

  filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement

  # nets whose wires a repair took away are routed again too
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set overflow [route_overflow [utl::teeStringEnd]]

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
      utl::error FLW 80 "detailed route call $call printed no violation count"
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
  return [list $overflow $counts]
}

# the last count that the router printed is the one it ended with
proc router_violations {messages} {
  set violations ""
  foreach line [split $messages "\n"] {
    regexp -nocase {number of violations\s*=\s*(\d+)} $line -> violations
  }
  return $violations
}
