# nets back from the given pins through buffers and inverters to the driving cell
proc nets_behind {iterms} {
  set nets [dict create]
  foreach iterm $iterms {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] 1
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [dict keys $nets]
}

# D pins of the registers named by a pattern
proc register_inputs {pattern} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_flop [$inst getMaster]]} {
      lappend pins [$inst findITerm D]
    }
  }
  return $pins
}

# Under each M8 strap of the mesh a via stack drops to every M5 strap, 5.4 um
# apart, so no horizontal M6 wire can pass there. The global router sees only
# the stacks that cross the edges of its gcells and filled those rows with
# wires that the detailed router then could not place. Its M6 capacity under
# the straps is cut to what is left.
proc cut_capacity_under_straps {adjustment} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set regions 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {expr {double($value) / $dbu}}] -layer M6 -adjustment $adjustment
        incr regions
      }
    }
  }
  puts "M6 capacity cut by $adjustment under $regions M8 straps"
  return $regions
}

# A buffer of the tree joins no fence by itself, so the legalizer put the
# pass-through stages' leaves outside their fences, up to 50 um from the
# registers they clock (run A13). A clock buffer whose loads all belong to one
# fence joins it at the middle of its loads, and so on up the tree.
proc fence_clock_buffers {} {
  global block
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend buffers [list $inst [$output getNet]]
    }
  }

  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach buffer $buffers {
      lassign $buffer inst net
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set groups [lsort -unique [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getInst] getGroup] : [continue]}
      }]]
      if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
        continue
      }
      [lindex $groups 0] addInst $inst
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getBBox] : [continue]}}]
      set x [expr {([tcl::mathop::+ {*}[lmap box $loads {$box xMin}]] + [tcl::mathop::+ {*}[lmap box $loads {$box xMax}]]) / (2 * [llength $loads])}]
      set y [expr {([tcl::mathop::+ {*}[lmap box $loads {$box yMin}]] + [tcl::mathop::+ {*}[lmap box $loads {$box yMax}]]) / (2 * [llength $loads])}]
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr joined
      set changed 1
    }
  }
  puts "clock buffers joining fences: $joined"
  return $joined
}
