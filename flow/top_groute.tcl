source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pass_through.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/top_nets.tcl

# lane views, one for each corner of the session
foreach corner $::env(CORNERS) {
  set view [string tolower $corner]
  read_liberty -corner $view $::env(LANE_VIEWS)/dlbp_lane_$view.lib
}

read_db $::env(PLACE_DB)
source_tool_hook top_logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(SDC)
source $platform/setRC.tcl

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dlbp_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 4} {
  utl::error FLW 30 "[llength $lanes] lane instances, not 4"
}

# The placement names the pass-through repeaters and their nets after the
# stage 2 flops with the brackets mapped but the escapes left in, and a
# parasitics reader stops at such a name. The escapes are dropped here.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match pass_through_* $name] && [string first "\\" $name] >= 0} {
    $object rename [string map {"\\" ""} $name]
    incr renamed
  }
}
puts "pass-through: $renamed names without escapes"

# pass-through flops beside their pins
# The placer gathers the stage flops at the ends of their fences, and the
# wires between the stages then crowd the band over the lanes' north edge.
# Each stage flop moves to the row at its bit's pin height, with the cells of
# its own fence that it drives, before the tree is built.
set row_height [expr {round(0.27 * $dbu)}]
set pass_through_moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pt_stage([12])\.} [$inst getName] -> stage] || ![is_flop [$inst getMaster]]} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
    utl::error FLW 36 "no bit index in [$inst getName]"
  }
  set port [expr {$stage == 1 ? "pt_in\[$bit\]" : "pt_out\[$bit\]"}]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 37 "no port $port for [$inst getName]"
  }
  set box [$bterm getBBox]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 / $row_height) * $row_height}]
  set group [$inst getGroup]
  set movers [list $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell ne $inst && $group ne "NULL" && [$cell getGroup] eq $group && ![is_flop [$cell getMaster]]} {
        lappend movers $cell
      }
    }
  }
  foreach cell $movers {
    $cell setLocation [lindex [$cell getLocation] 0] $y
    incr pass_through_moved
  }
}
puts "pass-through: $pass_through_moved cells moved to their pins' heights"

# clock trees
# The SRAMs leave the clock nets for the build and join the nearest leaf of the
# register tree after it, so that the builder cannot clock them ahead of the
# registers on a macro tree. The lanes stay on the nets: their views carry the
# latency inside them, which the builder balances. Views of a lane without its
# tree give no latency and the load of all its registers, and the tree then
# cannot be balanced.
set_wire_rc -clock -layer M5
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# A clock gate whose registers spread over the strips is clocked up to 380 ps
# before them, as deep as the tree under it, and its enable loses that time.
# Each such gate is copied for every square of GATE_REACH um that holds its
# registers, and every copy is placed at the middle of its own registers.
set gate_reach [expr {$::env(GATE_REACH) * $dbu}]
set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_flop [[$iterm getInst] getMaster]]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set left [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set bottom [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend groups [list [expr {($x - $left) / $gate_reach}] [expr {($y - $bottom) / $gate_reach}]] $sink
  }
  if {[dict size $groups] < 2} {
    continue
  }
  incr split_gates

  set part 0
  foreach group [dict values $groups] {
    set copy $gate
    if {$part > 0} {
      set name "[$gate getName]_part$part"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      # The original's scan enable net ends near the original, so the copy
      # takes the enable from the net that serves its own registers.
      set register_enable [[lindex $group 0 0] getInst]
      set register_enable [$register_enable findITerm SE]
      if {$register_enable ne "NULL" && [$register_enable getNet] ne "NULL"} {
        [$copy findITerm SE] connect [$register_enable getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr gate_copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr part
  }
}
global_connect
detailed_placement
check_placement
puts "clock gates: $split_gates split into $gate_copies more copies"

set cts_options {}
source_tool_hook top_cts
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  {*}$cts_options
fence_clock_buffers

# the net at the head of a chain of tree buffers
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

# buffer-driven clock nets with register clock pins under the given root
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
    utl::error FLW 31 "no leaf net of the $root tree for [[$iterm getInst] getName]"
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
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# the latency that a lane's view gives for its own tree at its sharpest clock edge, in ps
proc view_latency {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    utl::error FLW 32 "$path has no clk pin"
  }
  set body [string range $text $start [string first "\n    \}" $text $start]]
  set arc [string first "max_clock_tree_path" $body]
  if {$arc < 0 || ![regexp {values\("([-0-9.]+)} [string range $body $arc end] -> latency]} {
    utl::error FLW 33 "$path gives no max_clock_tree_path on clk"
  }
  return $latency
}

# Where the lanes' registers are clocked against the top's at the slow corner:
# the latest arrival at the lane's pin plus the view's internal latency, beside
# the mean arrival that the port budgets count from.
proc latency_report {path stage} {
  global lanes
  set out [open $path a]
  set internal [view_latency $::env(LANE_VIEWS)/dlbp_lane_ss.lib]
  set mean [mean_clock_arrival clk ss]
  puts $out [format "%s ss top_mean_arrival_ps %.1f" $stage $mean]
  foreach lane $lanes {
    set name [$lane getName]
    set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
    puts $out [format "%s ss %s pin_ps %.1f view_internal_ps %.1f registers_ps %.1f against_top_ps %+.1f" \
      $stage $name $pin_arrival $internal [expr {$pin_arrival + $internal}] [expr {$pin_arrival + $internal - $mean}]]
  }
  close $out
}

# Port budgets count from the mean clock arrival, which the constraints pick
# when they are read, so they are read again whenever the parasitics change.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_clock_skew -digits 1 > $::env(STAGE_DIR)/top_cts_skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $::env(STAGE_DIR)/top_cts_skew.rpt
report_clock_latency -digits 1 >> $::env(STAGE_DIR)/top_cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $::env(STAGE_DIR)/top_cts_skew.rpt
file delete $::env(STAGE_DIR)/top_lane_latency.txt
latency_report $::env(STAGE_DIR)/top_lane_latency.txt cts
set cts_setup [slack_ps max ss]
set cts_hold [slack_ps min]

# setup at the slow corner; hold is read and left for a later stage
repair_timing -setup -skip_last_gasp
limit_slvt_share $::env(SLVT_MAX_PCT)
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
read_sdc $::env(SDC)
set repaired_setup [slack_ps max ss]
set repaired_hold [slack_ps min]

# the pass-through from stage 1 to stage 2, through its repeaters and the repair buffers
set pass_through_wires [nets_behind [register_inputs u_pt_stage2.*]]

# global route on M1 to M7, M8 and M9 being the mesh's
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
# part of each layer is held back, so that the strips are not filled beyond
# what the detailed router can wire around the pins and via stacks
set_global_routing_layer_adjustment $::env(ROUTE_ADJUST_LAYERS) $::env(ROUTE_ADJUSTMENT)
cut_capacity_under_straps $::env(STRAP_ADJUSTMENT)
source_tool_hook top_layers
set_thread_count $::env(GROUTE_THREADS)
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/top_groute_congestion.rpt
set route_messages [utl::teeStringEnd]
set_thread_count $::env(THREADS)

estimate_parasitics -global_routing
read_sdc $::env(SDC)

# The builder balances the tree with clock wires estimated on M5, but the
# routes to the north strip and behind the gates there come out 100 to 200 ps
# slower. The tree is balanced again on the routes, and setup repaired after it.
global_route -start_incremental
source_tool_hook top_tree
fence_clock_buffers
global_connect
detailed_placement
check_placement
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set tree_setup [slack_ps max ss]
set tree_hold [slack_ps min]
report_clock_skew -digits 1 > $::env(STAGE_DIR)/top_tree_skew.rpt
report_clock_latency -digits 1 >> $::env(STAGE_DIR)/top_tree_skew.rpt
latency_report $::env(STAGE_DIR)/top_lane_latency.txt tree

# what the routes cost is repaired on them, and only the touched nets are routed again
if {$tree_setup < 0} {
  repair_timing -setup -skip_last_gasp
  limit_slvt_share $::env(SLVT_MAX_PCT)
  global_connect
  detailed_placement
  check_placement
}
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(STAGE_DIR)/top_groute_congestion.rpt
append route_messages [utl::teeStringEnd]
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set route_setup [slack_ps max ss]
set route_hold [slack_ps min]

if {$route_setup < 0} {
  global_route -start_incremental
  repair_timing -setup -skip_last_gasp
  limit_slvt_share $::env(SLVT_MAX_PCT)
  global_connect
  detailed_placement
  check_placement
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(STAGE_DIR)/top_groute_congestion.rpt
  append route_messages [utl::teeStringEnd]
  estimate_parasitics -global_routing
  read_sdc $::env(SDC)
  set route_setup [slack_ps max ss]
  set route_hold [slack_ps min]
}

# An incremental route can leave a few gcells over where a route of every net
# from scratch, as after placement, clears them.
if {[route_overflow $route_messages] > 0} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/top_groute_congestion.rpt
  append route_messages [utl::teeStringEnd]
  estimate_parasitics -global_routing
  read_sdc $::env(SDC)
  set route_setup [slack_ps max ss]
  set route_hold [slack_ps min]
}

set report $::env(STAGE_DIR)/top_groute_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $report
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $report
}
report_checks -path_delay max -corner ss -group_path_count 40 -endpoint_path_count 1 -format end \
  > $::env(STAGE_DIR)/top_groute_endpoints.rpt
report_checks -path_delay min -corner ff -group_path_count 40 -endpoint_path_count 1 -format end \
  >> $::env(STAGE_DIR)/top_groute_endpoints.rpt
set skew_report $::env(STAGE_DIR)/top_groute_skew.rpt
report_clock_skew -digits 1 > $skew_report
report_clock_skew -include_internal_latency -digits 1 >> $skew_report
foreach corner {ss ff} {
  report_clock_latency -corner $corner -digits 1 >> $skew_report
}
latency_report $::env(STAGE_DIR)/top_lane_latency.txt groute

save_stage top_groute

set summary [open $::env(STAGE_DIR)/top_groute_summary.txt w]
puts $summary [format "cts_setup_worst_slack_ps %.1f" $cts_setup]
puts $summary [format "cts_hold_worst_slack_ps %.1f" $cts_hold]
puts $summary [format "repaired_setup_worst_slack_ps %.1f" $repaired_setup]
puts $summary [format "repaired_hold_worst_slack_ps %.1f" $repaired_hold]
puts $summary [format "tree_setup_worst_slack_ps %.1f" $tree_setup]
puts $summary [format "tree_hold_worst_slack_ps %.1f" $tree_hold]
puts $summary [format "groute_setup_worst_slack_ps %.1f" $route_setup]
puts $summary [format "groute_setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "groute_hold_worst_slack_ps %.1f" $route_hold]
puts $summary [format "groute_slow_hold_worst_slack_ps %.1f" [slack_ps min ss]]
puts $summary [format "groute_fast_hold_worst_slack_ps %.1f" [slack_ps min ff]]
puts $summary [format "groute_fast_setup_worst_slack_ps %.1f" [slack_ps max ff]]
puts $summary [format "slvt_pct %.1f" [slvt_share]]
puts $summary "cell_count [llength [$block getInsts]]"
set route_log [open $::env(STAGE_DIR)/top_groute_route.txt w]
puts $route_log $route_messages
close $route_log

# overflow of each layer, from the router's last congestion table
set overflow [dict create]
foreach line [split $route_messages "\n"] {
  if {[regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+(\S+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
        -> layer resource demand usage horizontal vertical total]} {
    dict set overflow $layer [list $resource $demand $usage $total]
  }
}
if {![dict exists $overflow Total]} {
  close $summary
  utl::error FLW 35 "global route printed no final congestion table"
}
dict for {layer figures} $overflow {
  lassign $figures resource demand usage total
  puts $summary "groute_layer $layer resource $resource demand $demand usage_pct $usage overflow $total"
}
puts $summary "groute_overflow_tracks [lindex [dict get $overflow Total] 3]"
close $summary
source_tool_hook top_groute
source $::env(FLOW_DIR)/top_band.tcl
puts [exec cat $::env(STAGE_DIR)/top_groute_summary.txt]
