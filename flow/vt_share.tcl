# cells of each threshold flavour, taps and blocks left out
proc vt_counts {} {
  global block
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc slvt_share {} {
  set counts [vt_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  return [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
}

# Timing repair may swap any cell to SLVT. Where the level's share ends over the
# limit, the SLVT cells with the most setup slack go back to LVT until it holds.
proc limit_slvt_share {most} {
  global block
  set counts [vt_counts]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set allowed [expr {int(floor($most * $total / 100.0))}]
  set excess [expr {[dict get $counts SL] - $allowed}]
  puts [format "slvt share %.1f%% after repair, limit %s%%" [slvt_share] $most]
  if {$excess <= 0} {
    return
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend candidates [list $inst $slack]
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $candidate 0]
    set twin [regsub {_SL$} [[$inst getMaster] getName] _L]
    if {[[ord::get_db] findMaster $twin] ne "NULL" && [replace_cell [get_cells [$inst getName]] $twin]} {
      incr swapped
    }
  }
  puts [format "slvt share %.1f%% after %d cells went back to LVT" [slvt_share] $swapped]
}
