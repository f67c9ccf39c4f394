# Figures of the global route over the reserved band, the top 40 um of every
# lane, whose M6 tracks belong to the pair buses and the context push. A bus
# counts from the register that ends it back to the one that drives it,
# repair buffers included.
set band_height 40.0
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc lane_pins {pattern} {
  global lanes
  set pins {}
  foreach lane $lanes {
    foreach iterm [$lane getITerms] {
      if {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set group_of [dict create]
foreach {group nets} [list pair_bus [nets_behind [lane_pins {^cbw_}]] \
    push [nets_behind [concat [lane_pins {^ctx_push_}] [register_inputs {g_link*.push_*}]]] \
    lane_north [nets_behind [concat [lane_pins {^(ctx_recall_|ctx_wb_|sch_)}] [register_inputs {u_context_table.g_hold*}]]] \
    pass_through $pass_through_wires] {
  foreach net $nets {
    dict set group_of $net $group
  }
}
set groups {pair_bus push lane_north pass_through other}

set tech [ord::get_db_tech]
set route_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M([1-7])$} [$layer getName]]} {
    lappend route_layers [$layer getName]
  }
}

# guides of every signal net, by layer, as {net group x0 y0 x1 y1}
set guides [dict create]
set guided_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "other"}]
  set found 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict lappend guides [[$guide getLayer] getName] [list $name $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set found 1
  }
  incr guided_nets $found
}
if {$guided_nets == 0} {
  utl::error FLW 40 "the database holds no global route guides"
}

# tracks of a layer across a span, in its own direction
proc tracks_across {layer low high} {
  global block
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count 0
  set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin lines step
    for {set line 0} {$line < $lines} {incr line} {
      set at [expr {$origin + $line * $step}]
      if {$at >= $low && $at < $high} {
        incr count
      }
    }
  }
  return $count
}

# share of the band that the lane's own obstructions cover on a layer
proc blocked_share {lane layer x0 y0 x1 y1} {
  set covered 0.0
  set transform [odb::dbTransform]
  $transform setOrient [$lane getOrient]
  $transform setOffset [odb::Point [lindex [$lane getLocation] 0] [lindex [$lane getLocation] 1]]
  foreach obstruction [[$lane getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne $layer} {
      continue
    }
    set rect [$obstruction getBox]
    $transform apply $rect
    set width [expr {min($x1, [$rect xMax]) - max($x0, [$rect xMin])}]
    set height [expr {min($y1, [$rect yMax]) - max($y0, [$rect yMin])}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + double($width) * $height}]
    }
  }
  return [expr {min(1.0, $covered / (double($x1 - $x0) * ($y1 - $y0)))}]
}

# Overflow markers of the router's report, by layer, inside a box. The router
# writes no report when nothing overflows, so then every count is zero; a total
# above zero with no marker read is an error, not a clean band.
proc overflow_markers {path x0 y0 x1 y1} {
  global dbu overflow
  set counts [dict create]
  if {[lindex [dict get $overflow Total] 3] == 0} {
    return $counts
  }
  if {![file exists $path]} {
    utl::error FLW 41 "global route overflows, and $path is missing"
  }
  set handle [open $path]
  set layer ""
  set markers 0
  while {[gets $handle line] >= 0} {
    if {[regexp {layer\s*:?\s*(M\d+)} $line -> found]} {
      set layer $found
    }
    # a marker of a congestion summed over the layers names none
    if {[regexp {on Layer -\s*$} $line]} {
      set layer all
    }
    if {$layer ne "" && [regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> a b c d]} {
      incr markers
      if {$c * $dbu > $x0 && $a * $dbu < $x1 && $d * $dbu > $y0 && $b * $dbu < $y1} {
        dict incr counts $layer
      }
    }
  }
  close $handle
  if {$markers == 0} {
    utl::error FLW 42 "global route overflows, and no marker of $path could be read"
  }
  return $counts
}

set out [open $::env(STAGE_DIR)/top_band.txt w]
puts $out [format "band the top %.1f um of each lane" $band_height]
foreach group {pair_bus push lane_north pass_through} {
  puts $out "nets $group [llength [lmap {net value} $group_of {if {$value ne $group} continue; set net}]]"
}
foreach lane [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $lanes] {
  set box [$lane getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set y0 [expr {$y1 - round($band_height * $dbu)}]
  set name [$lane getName]
  puts $out [format "%s band x %.2f to %.2f y %.2f to %.2f" $name \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
  set markers [overflow_markers $::env(STAGE_DIR)/top_groute_congestion.rpt $x0 $y0 $x1 $y1]
  foreach layer $route_layers {
    set direction [[$tech findLayer $layer] getDirection]
    set horizontal [expr {$direction eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [tracks_across $layer $y0 $y1] : [tracks_across $layer $x0 $x1]}]
    set free [expr {round($tracks * (1.0 - [blocked_share $lane $layer $x0 $y0 $x1 $y1]))}]
    set layer_guides {}
    foreach guide [expr {[dict exists $guides $layer] ? [dict get $guides $layer] : {}}] {
      lassign $guide net group gx0 gy0 gx1 gy1
      if {$gx1 > $x0 && $gx0 < $x1 && $gy1 > $y0 && $gy0 < $y1} {
        lappend layer_guides $guide
      }
    }

    # nets that cross a cut across the band, at every 2 um along it
    set cuts {}
    set span_low [expr {$horizontal ? $x0 : $y0}]
    set span_high [expr {$horizontal ? $x1 : $y1}]
    for {set at [expr {$span_low + $dbu}]} {$at < $span_high} {incr at [expr {2 * $dbu}]} {
      lappend cuts $at
    }
    set worst 0
    set worst_by [dict create]
    set nets_in [dict create]
    foreach at $cuts {
      set crossing [dict create]
      foreach guide $layer_guides {
        lassign $guide net group gx0 gy0 gx1 gy1
        if {$horizontal ? ($gx0 <= $at && $at <= $gx1) : ($gy0 <= $at && $at <= $gy1)} {
          dict set crossing $net $group
          dict set nets_in $net $group
        }
      }
      if {[dict size $crossing] > $worst} {
        set worst [dict size $crossing]
        set worst_by [dict create]
        dict for {net group} $crossing {
          dict incr worst_by $group
        }
      }
    }
    set by_group [dict create]
    dict for {net group} $nets_in {
      dict incr by_group $group
    }
    set line [format "%s %s %s tracks %d free %d worst_cut %d" $name $layer [string tolower $direction] $tracks $free $worst]
    foreach group $groups {
      append line " $group [expr {[dict exists $worst_by $group] ? [dict get $worst_by $group] : 0}]"
    }
    append line " nets"
    foreach group $groups {
      append line " $group [expr {[dict exists $by_group $group] ? [dict get $by_group $group] : 0}]"
    }
    append line " overflow_gcells [expr {[dict exists $markers $layer] ? [dict get $markers $layer] : 0}]"
    puts $out $line
  }
  puts $out "$name band overflow_gcells_any_layer [expr {[dict exists $markers all] ? [dict get $markers all] : 0}]"
}

# where the pass-through runs across each lane: the heights of its guides
# between the lane's west and east edges, and how many of its nets run below
# the band, in it, or beyond the lane in the north and south strips
foreach lane $lanes {
  set box [$lane getBBox]
  set band_low [expr {[$box yMax] - round($band_height * $dbu)}]
  foreach layer {M6 M7} {
    set low ""
    set high ""
    foreach place {south below in_band above} {
      set count($place) [dict create]
    }
    foreach guide [expr {[dict exists $guides $layer] ? [dict get $guides $layer] : {}}] {
      lassign $guide net group gx0 gy0 gx1 gy1
      if {$group ne "pass_through" || $gx1 <= [$box xMin] || $gx0 >= [$box xMax]} {
        continue
      }
      set low [expr {$low eq "" ? $gy0 : min($low, $gy0)}]
      set high [expr {$high eq "" ? $gy1 : max($high, $gy1)}]
      if {$gy0 >= [$box yMax]} {
        dict set count(above) $net 1
      } elseif {$gy1 <= [$box yMin]} {
        dict set count(south) $net 1
      } elseif {$gy1 > $band_low} {
        dict set count(in_band) $net 1
      } else {
        dict set count(below) $net 1
      }
    }
    if {$low ne ""} {
      puts $out [format "pass_through %s %s y %.2f to %.2f nets south_of_lane %d below_band %d in_band %d north_of_lane %d" \
        [$lane getName] $layer [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
        [dict size $count(south)] [dict size $count(below)] [dict size $count(in_band)] [dict size $count(above)]]
    }
  }
}
close $out
puts [exec cat $::env(STAGE_DIR)/top_band.txt]
