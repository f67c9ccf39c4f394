set pass_through_buffer BUFx6f_ASAP7_75t_L

# each bit of the bus: the stage 2 flop, the net into its D pin and the cell
# that drives that net (the stage 1 flop, or the inverter that synthesis put behind it)
proc pass_through_bits {} {
  global block
  set bits {}
  foreach inst [$block getInsts] {
    if {![string match u_pt_stage2.* [$inst getName]] || ![is_flop [$inst getMaster]]} {
      continue
    }
    set load [$inst findITerm D]
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "pass-through: [$inst getName] has no driver on D"
    }
    if {![string match u_pt_stage1.* [$driver getName]]} {
      set input [$driver findITerm A]
      set source ""
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [string match u_pt_stage1.* [[$iterm getInst] getName]]} {
            set source [$iterm getInst]
          }
        }
      }
      if {$source eq ""} {
        error "pass-through: [$inst getName] is not fed by a stage 1 flop through one cell"
      }
    }
    lappend bits [list $inst $net $driver]
  }
  return $bits
}

# Before global placement the wire between the stages is kept from the placer's
# own buffering, and a cell between the stages joins stage 1 in its fence, so that
# the whole cycle is left to the repeaters between the lanes. The stage 1 outputs
# stay free, because the scan chains are stitched to them.
set pass_through_held {}
proc hold_pass_through {} {
  global block pass_through_held
  set region [$block findRegion pass_in]
  if {$region eq "NULL"} {
    return
  }
  set pass_through_held [pass_through_bits]
  if {[llength $pass_through_held] == 0} {
    error "pass-through: no stage 2 flops"
  }
  set group [$block findGroup pass_in]
  set joined 0
  foreach bit $pass_through_held {
    lassign $bit flop net driver
    if {![string match u_pt_stage1.* [$driver getName]]} {
      set_dont_touch [list [$driver getName] [$net getName]]
      if {[$driver getGroup] eq "NULL"} {
        $group addInst $driver
        incr joined
      }
    }
  }
  puts "pass-through: [llength $pass_through_held] bits held, $joined cells between the stages moved to stage 1"
}

# x of the free gaps between blocks and macros that span height y, from x0 to x1
proc gaps_at {y x0 x1} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y && $y <= [$box yMax] && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set edge $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left - $edge > 2 * $dbu} {
      lappend gaps [expr {($edge + $left) / 2}]
    }
    set edge [expr {max($edge, $right)}]
  }
  return [lrange $gaps 1 end]
}

# one repeater in every gap between the lanes and the east column, at the bit's height
set pass_through_wires {}
proc buffer_pass_through {} {
  global block pass_through_buffer pass_through_wires pass_through_held
  if {[$block findRegion pass_in] eq "NULL"} {
    return
  }
  set master [[ord::get_db] findMaster $pass_through_buffer]
  set repeaters 0
  set longest 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach bit $pass_through_held {
    lassign $bit flop net driver
    if {![string match u_pt_stage1.* [$driver getName]]} {
      unset_dont_touch [list [$driver getName] [$net getName]]
    }
    lappend pass_through_wires [$net getName]
    # the repeaters keep to the height of the bit's pins, which the lanes span
    lassign [$driver getLocation] x0 y0
    lassign [$flop getLocation] x1 y1
    if {![regexp {\[(\d+)\\?\]} [$flop getName] -> bit_index]} {
      error "pass-through: no bit index in [$flop getName]"
    }
    set pin [[$block findBTerm "pt_in\[$bit_index\]"] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set stations [gaps_at $y $x0 $x1]
    if {[llength $stations] == 0} {
      error "pass-through: no gap for repeaters between [$driver getName] and [$flop getName]"
    }

    # from the east end back to the west, each new repeater drives the one before
    set load [$flop findITerm D]
    set index [llength $stations]
    set previous $x1
    foreach x [lreverse $stations] {
      set name "pass_through_[string map {. _ [ _ ] _ $ _} [$flop getName]]_$index"
      set repeater [odb::dbInst_create $block $master $name]
      set segment [odb::dbNet_create $block "${name}_net"]
      lappend pass_through_wires "${name}_net"
      set feed [$load getNet]
      $load disconnect
      $load connect $segment
      [$repeater findITerm Y] connect $segment
      [$repeater findITerm A] connect $feed
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set longest [expr {max($longest, double($previous - $x) / $dbu)}]
      set previous $x
      set load [$repeater findITerm A]
      incr repeaters
      incr index -1
    }
    set longest [expr {max($longest, double($previous - $x0) / $dbu)}]
  }
  global_connect
  puts [format "pass-through: %d repeaters, longest span %.1f um" $repeaters $longest]
}
