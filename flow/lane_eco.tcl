source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_steps.tcl

read_db $::env(STAGE_DIR)/route_fix.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_ADJUST_LAYERS) $::env(ROUTE_ADJUSTMENT)

# the routed lane as it stands
extract_and_time $::env(STAGE_DIR)/eco_start.spef
set summary [open $::env(STAGE_DIR)/eco_summary.txt w]
write_figures $summary start
close $summary

global_route -start_incremental -allow_congestion
set cells [dict create]
set touched [dict create]

proc reconnect {iterm net} {
  upvar touched touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc add_buffer {master name x y input output} {
  upvar cells cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  uplevel [list reconnect [$inst findITerm [signal_mterm $master INPUT]] $input]
  uplevel [list reconnect [$inst findITerm [signal_mterm $master OUTPUT]] $output]
  dict set cells $name $inst
  return $inst
}

# Leaves over CLOCK_SPLIT_SLEW ps at TT are split; the bound lies 10 ps under
# the specification's 60 ps because rerouting and sign-off's extraction move it.
# Every group and source is chosen on the timing as it stands, before any edit.
set split_bound $::env(CLOCK_SPLIT_SLEW)
set register_mean [lindex [clock_latency_figures] 0]
set plans {}
dict for {name worst} [leaf_slews tt] {
  if {$worst <= $split_bound} {
    continue
  }
  set net [$block findNet $name]
  set buffer [[net_driver $net] getInst]
  set master [$buffer getMaster]
  if {![liberty_flag $master is_buffer]} {
    puts [format "leaf %s at %.1f ps is driven by %s, which is no buffer, and is left" $name $worst [$master getName]]
    continue
  }
  set source [[$buffer findITerm [signal_mterm $master INPUT]] getNet]

  # each macro's clock pins make a group, the registers another; a leaf of
  # registers alone is halved along the longer side of its sinks
  set groups [dict create registers {}]
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups [$inst getName] $iterm
    } else {
      dict lappend groups registers $iterm
    }
  }
  if {[llength [dict get $groups registers]] == 0} {
    dict unset groups registers
  }
  if {[dict size $groups] == 1 && [dict exists $groups registers]} {
    set sinks [dict get $groups registers]
    set xs [lmap iterm $sinks {lindex [iterm_centre $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [iterm_centre $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -command [list apply {{axis a b} {
      expr {[lindex [iterm_centre $a] $axis] - [lindex [iterm_centre $b] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $sinks] / 2}]
    set groups [dict create registers [lrange $sinks 0 [expr {$half - 1}]] half [lrange $sinks $half end]]
  }

  # A macro's buffer hangs on the net up the leaf's own branch whose arrival,
  # with the delay that the leaf now adds, comes nearest the registers' mean.
  # The search stops at the first cell that is no buffer, so a macro stays
  # behind its clock gate.
  set sources [dict create]
  dict for {group sinks} $groups {
    dict set sources $group $source
    if {![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
      continue
    }
    set macro_arrival [tcl::mathfunc::max {*}[lmap iterm $sinks {get_property [sink_pin $iterm] arrival_max_rise}]]
    set stage [expr {$macro_arrival - [get_property [sink_pin [net_driver $source]] arrival_max_rise]}]
    set best ""
    set branch $source
    while {[set driver [net_driver $branch]] ne ""} {
      set miss [expr {abs([get_property [sink_pin $driver] arrival_max_rise] + $stage - $register_mean)}]
      if {$best eq "" || $miss < $best} {
        set best $miss
        dict set sources $group $branch
      }
      set upper [$driver getInst]
      if {![liberty_flag [$upper getMaster] is_buffer]} {
        break
      }
      set branch [[$upper findITerm [signal_mterm [$upper getMaster] INPUT]] getNet]
    }
  }
  lappend plans [list $name $worst $groups $sources]
}

set leaves_split {}
set clock_buffers 0
foreach plan $plans {
  lassign $plan name worst groups sources
  set net [$block findNet $name]
  set buffer [[net_driver $net] getInst]
  set master [$buffer getMaster]
  set sinks_before [llength [clock_sinks $net]]

  # the first group stays on the leaf's buffer, which moves to its centre
  set first 1
  dict for {group sinks} $groups {
    lassign [centre_of $sinks] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set source [dict get $sources $group]
    if {$first} {
      $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      dict set cells [$buffer getName] $buffer
      dict set touched [$source getName] $source
      dict set touched $name $net
      set first 0
      continue
    }

    # a macro's pins lie on its edge, so its buffer starts just outside that edge
    set macro [[lindex $sinks 0] getInst]
    if {[[$macro getMaster] isBlock]} {
      set outline [$macro getBBox]
      if {$x - [$outline xMin] < [$outline xMax] - $x} {
        set x [expr {[$outline xMin] - $width}]
      } else {
        set x [expr {[$outline xMax] + $width}]
      }
    }
    set leaf_net [odb::dbNet_create $block ${name}_split$clock_buffers]
    $leaf_net setSigType [$net getSigType]
    # A macro's two clock pins load about 50 fF, so its copy is the strongest
    # clock buffer. A BUFx4 copy left u_bank2's clock pins at 96.8 ps (run L8).
    set copy_master [expr {[[$macro getMaster] isBlock] ? [$db findMaster BUFx12f_ASAP7_75t_R] : $master}]
    add_buffer $copy_master [$buffer getName]_split$clock_buffers \
      [expr {$x - $width / 2}] [expr {$y - $height / 2}] $source $leaf_net
    foreach iterm $sinks {
      reconnect $iterm $leaf_net
    }
    puts "  $group on [$source getName] through [$buffer getName]_split$clock_buffers"
    incr clock_buffers
  }
  lappend leaves_split [format "%s %.1f ps %d sinks %d groups" [$buffer getName] $worst $sinks_before [dict size $groups]]
}
puts "leaves split: [llength $leaves_split], clock buffers added: $clock_buffers"
foreach line $leaves_split {
  puts "  $line"
}

# Port buffers: an input that meets more than one cell or any cell but a
# register or buffer, and an output whose driver has other loads, gets a
# buffer of its own by the port. Inverters count as buffers, as sign-off
# took rst_n and ctx_wb_ready, each on one inverter.
set port_master [$db findMaster $::env(PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set direction [$bterm getIoType]
  if {$direction eq "INPUT"} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && ([liberty_flag $master is_buffer] || [liberty_flag $master is_inverter]
                                   || [liberty_flag $master is_sequential])} {
      continue
    }
  } elseif {$direction eq "OUTPUT"} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength $iterms] == 1} {
      continue
    }
  } else {
    continue
  }

  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  set inner [odb::dbNet_create $block port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]_inner]
  foreach iterm $iterms {
    reconnect $iterm $inner
  }
  set name port_buffer_[llength $port_buffers]
  if {$direction eq "INPUT"} {
    add_buffer $port_master $name $x $y $net $inner
  } else {
    add_buffer $port_master $name $x $y $inner $net
  }
  lappend port_buffers "[$bterm getName] $name"
}
puts "port buffers: [llength $port_buffers]"
foreach line $port_buffers {
  puts "  $line"
}

lassign [settle_and_route $cells touched $::env(STAGE_DIR)/eco_drc.rpt] clock_overflow clock_counts
set clock_nets [dict size $touched]

# clock pins once routed; the stage stops here when a pin stays over the limit
extract_and_time $::env(STAGE_DIR)/eco_split.spef
set limit $::env(CLOCK_SLEW_LIMIT)
lassign [clock_slew_figures tt $limit] worst pin pins over
puts [format "after the split: clock pin slew %.1f ps at TT (%s), %d of %d pins over %s ps" $worst $pin $over $pins $limit]
if {$over > 0} {
  utl::error FLW 81 [format "clock pin slew %.1f ps at TT on %s, %d of %d pins over %s ps" $worst $pin $over $pins $limit]
}
set summary [open $::env(STAGE_DIR)/eco_summary.txt a]
write_figures $summary split
close $summary

# Hold at every corner, on the extracted wires, with a margin for what the
# hold cells' own routing and sign-off's extraction take back.
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
global_route -start_incremental -allow_congestion
remove_fillers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -verbose
set cells [dict create]
set touched [dict create]
set hold_cells 0
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr hold_cells
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr resized
  } else {
    continue
  }
  dict set cells $name $inst
}
puts "hold repair: $hold_cells cells added, $resized resized"
lassign [settle_and_route $cells touched $::env(STAGE_DIR)/eco_drc.rpt] hold_overflow hold_counts

# check of the whole lane
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
utl::teeStringBegin
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -check_only \
  -output_drc $::env(STAGE_DIR)/eco_drc.rpt -verbose 1
set violations [router_violations [utl::teeStringEnd]]
if {$violations eq ""} {
  utl::error FLW 82 "the check of the lane printed no violation count"
}
set antenna_violations [check_antennas -report_file $::env(STAGE_DIR)/eco_antenna.rpt]

set summary [open $::env(STAGE_DIR)/eco_summary.txt a]
puts $summary "leaves_split [llength $leaves_split]"
puts $summary "clock_buffers_added $clock_buffers"
puts $summary "port_buffers_added [llength $port_buffers] [lmap line $port_buffers {lindex $line 0}]"
puts $summary "clock_and_port_nets_rerouted $clock_nets"
puts $summary "clock_and_port_overflow_tracks $clock_overflow"
puts $summary "clock_and_port_router_calls [join $clock_counts { }]"
puts $summary "hold_cells_added $hold_cells"
puts $summary "hold_cells_resized $resized"
puts $summary "hold_nets_rerouted [dict size $touched]"
puts $summary "hold_overflow_tracks $hold_overflow"
puts $summary "hold_router_calls [join $hold_counts { }]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
if {$violations > 0} {
  utl::error FLW 83 "$violations router violations remain in the lane"
}

save_stage eco

extract_and_time $::env(STAGE_DIR)/eco.spef
set report $::env(STAGE_DIR)/eco_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $report
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $report
}
report_clock_skew >> $report
report_clock_latency -corner ss >> $report

set summary [open $::env(STAGE_DIR)/eco_summary.txt a]
write_figures $summary eco
close $summary
puts [exec cat $::env(STAGE_DIR)/eco_summary.txt]

lassign [clock_slew_figures tt $limit] worst pin pins over
if {$over > 0} {
  utl::error FLW 84 [format "clock pin slew %.1f ps at TT on %s, %d of %d pins over %s ps" $worst $pin $over $pins $limit]
}
foreach corner [string tolower $::env(CORNERS)] {
  foreach side {max min} {
    if {[slack_ps $side $corner] < 0} {
      utl::error FLW 85 [format "%s slack %.1f ps at %s after the ECO" $side [slack_ps $side $corner] $corner]
    }
  }
}
