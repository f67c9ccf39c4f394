# merged extent of intervals {low high}, sorted and joined where they touch
proc join_intervals {intervals} {
  set joined {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $joined] > 0 && $low <= [lindex $joined end 1]} {
      lset joined end 1 [expr {max([lindex $joined end 1], $high)}]
    } else {
      lappend joined [list $low $high]
    }
  }
  return $joined
}

# Parts of the line just outside one side of a box that the given boxes
# cover. Side is left, right, bottom or top; the result runs along the side.
proc side_cover {box side boxes} {
  lassign $box x1 y1 x2 y2
  set intervals {}
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    switch -- $side {
      left   {set hit [expr {$u1 < $x1 && $u2 >= $x1}]; set low [expr {max($v1, $y1)}]; set high [expr {min($v2, $y2)}]}
      right  {set hit [expr {$u1 <= $x2 && $u2 > $x2}]; set low [expr {max($v1, $y1)}]; set high [expr {min($v2, $y2)}]}
      bottom {set hit [expr {$v1 < $y1 && $v2 >= $y1}]; set low [expr {max($u1, $x1)}]; set high [expr {min($u2, $x2)}]}
      top    {set hit [expr {$v1 <= $y2 && $v2 > $y2}]; set low [expr {max($u1, $x1)}]; set high [expr {min($u2, $x2)}]}
    }
    if {$hit && $high > $low} {
      lappend intervals [list $low $high]
    }
  }
  join_intervals $intervals
}

proc side_closed {box side boxes} {
  lassign $box x1 y1 x2 y2
  set span [expr {$side in {left right} ? [list $y1 $y2] : [list $x1 $x2]}]
  foreach interval [side_cover $box $side $boxes] {
    if {[lindex $interval 0] <= [lindex $span 0] && [lindex $interval 1] >= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# the router's M1 on a net: its segments and the M1 pads of its vias
proc net_m1_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach pad [$via getBoxes] {
        set layer [$pad getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M1"} {
          lappend boxes [list [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] \
            [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}]]
        }
      }
    } elseif {[[$shape getTechLayer] getName] eq "M1"} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# a box of the master's own coordinates (nm) where the instance puts it
proc placed_box {inst box} {
  set scale [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 1000.0}]
  lassign [lmap value $box {expr {round($value * $scale)}}] x1 y1 x2 y2
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set outline [$inst getBBox]
  set x [$outline xMin]
  set y [$outline yMin]
  switch -- [$inst getOrient] {
    R0   {list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]}
    MX   {list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]}
    MY   {list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]}
    R180 {list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]}
    default {error "orientation [$inst getOrient] of [$inst getName] is not handled"}
  }
}

proc iterm_m1_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M1"} {
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc touches {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  expr {$u1 <= $x2 && $u2 >= $x1 && $v1 <= $y2 && $v2 >= $y1}
}

# Pin contacts (V0) that the router's M1 and the pin's own M1 close in on
# every side, so that no edge of the contact lies on an M1 edge, which the
# kit's deck flags as V0.M1.AUX.3. The router cannot see this, because V0 is
# not in the technology LEF. Each entry is {instance pin net x1 y1 x2 y2}.
proc enclosed_contacts {contacts} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set routed [net_m1_boxes $net]
    if {[llength $routed] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $contacts $master]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set shapes ""
      foreach contact [dict get $contacts $master] {
        if {[lindex $contact 0] ne $pin} {
          continue
        }
        set box [placed_box $inst [lrange $contact 1 4]]
        set reached 0
        foreach other $routed {
          if {[touches $box $other]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          continue
        }
        if {$shapes eq ""} {
          set shapes [concat $routed [iterm_m1_boxes $iterm]]
        }
        set closed 1
        foreach side {left right bottom top} {
          if {![side_closed $box $side $shapes]} {
            set closed 0
            break
          }
        }
        if {$closed} {
          lappend found [list [$inst getName] $pin [$net getName] {*}$box]
        }
      }
    }
  }
  return $found
}

# The sides of a contact where the router's M1 runs beside it, least covered
# first. A bar on one of them leaves the router the other directions.
proc contact_sides {entry} {
  lassign $entry name pin net_name x1 y1 x2 y2
  set routed [net_m1_boxes [[ord::get_db_block] findNet $net_name]]
  set ranked {}
  foreach side {left right bottom top} {
    set covered 0
    foreach interval [side_cover [list $x1 $y1 $x2 $y2] $side $routed] {
      incr covered [expr {[lindex $interval 1] - [lindex $interval 0]}]
    }
    if {$covered > 0} {
      lappend ranked [list $side $covered]
    }
  }
  if {[llength $ranked] == 0} {
    utl::error FLW 101 "no router M1 found beside the contact of $name/$pin"
  }
  lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}
}

# A routing obstruction on M1 on one side of a contact, one wire wide and one
# wire width past each end.
proc bar_contact {entry side} {
  lassign $entry name pin net_name x1 y1 x2 y2
  set block [ord::get_db_block]
  set m1 [[ord::get_db_tech] findLayer M1]
  set width [$m1 getWidth]
  switch -- $side {
    left   {set bar [list [expr {$x1 - $width}] [expr {$y1 - $width}] $x1 [expr {$y2 + $width}]]}
    right  {set bar [list $x2 [expr {$y1 - $width}] [expr {$x2 + $width}] [expr {$y2 + $width}]]}
    bottom {set bar [list [expr {$x1 - $width}] [expr {$y1 - $width}] [expr {$x2 + $width}] $y1]}
    top    {set bar [list [expr {$x1 - $width}] $y2 [expr {$x2 + $width}] [expr {$y2 + $width}]]}
  }
  puts "$name/$pin on $net_name: M1 barred on the $side at $bar"
  odb::dbObstruction_create $block $m1 {*}$bar
}

# Contacts of the list that are walled in again, or whose nets the router
# left open, from the wiring check's open net names.
proc contacts_left {entries contacts open_names} {
  set enclosed [lmap entry [enclosed_contacts $contacts] {join [lrange $entry 0 1] /}]
  set left {}
  foreach entry $entries {
    if {[join [lrange $entry 0 1] /] in $enclosed || [lindex $entry 2] in $open_names} {
      lappend left $entry
    }
  }
  return $left
}
