source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/vt_share.tcl

read_db $::env(STAGE_DIR)/place.odb
set block [ord::get_db_block]
read_sdc $::env(SDC)
source $platform/setRC.tcl

# clock tree
# The tree builder would put the memories on a macro tree of their own and
# clock them well ahead of the registers, so their clock pins leave the net
# for the build and join the nearest leaf net of the register tree after it.
set_wire_rc -clock -layer M5
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

set cts_options {}
source_tool_hook cts
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  {*}$cts_options

# net that a clock net's buffers hang from
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# leaf nets of the register tree: driven by a buffer, with register clock pins,
# and no clock gate between them and the root
proc leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[is_flop [[$iterm getInst] getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]
        && [tree_root $net] eq $root} {
      lappend leaves [list $net {*}[$driver getLocation]]
    }
  }
  return $leaves
}

set leaves_of [dict create]
foreach {iterm root} $memory_clock_pins {
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [leaf_nets $root]
  }
  set leaves [dict get $leaves_of $root]
  if {[llength $leaves] == 0} {
    utl::error FLW 20 "no leaf net of the $root tree for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew > $::env(STAGE_DIR)/cts_skew.rpt
set cts_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set cts_hold [expr {[sta::worst_slack_cmd min] * 1e12}]

# setup against the built tree; hold is left to its own repair
repair_timing -setup -skip_last_gasp
limit_slvt_share $::env(SLVT_MAX_PCT)
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
set repaired_setup [expr {[sta::worst_slack_cmd max] * 1e12}]

# global route on the lane's own layers
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/groute_congestion.rpt
set route_messages [utl::teeStringEnd]

estimate_parasitics -global_routing
set route_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set route_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/groute_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $::env(STAGE_DIR)/groute_timing.rpt

save_stage groute

set summary [open $::env(STAGE_DIR)/groute_summary.txt w]
puts $summary [format "cts_setup_worst_slack_ps %.1f" $cts_setup]
puts $summary [format "cts_hold_worst_slack_ps %.1f" $cts_hold]
puts $summary [format "repaired_setup_worst_slack_ps %.1f" $repaired_setup]
puts $summary [format "groute_setup_worst_slack_ps %.1f" $route_setup]
puts $summary [format "groute_hold_worst_slack_ps %.1f" $route_hold]
set route_report [open $::env(STAGE_DIR)/groute_route.txt w]
puts $route_report $route_messages
close $route_report
# the final congestion table's total row ends in the overflow, in tracks
set overflow ""
foreach line [split $route_messages "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  close $summary
  utl::error FLW 21 "global route printed no final congestion table"
}
puts $summary "groute_overflow_tracks $overflow"
close $summary
source_tool_hook groute
puts [exec cat $::env(STAGE_DIR)/groute_summary.txt]
