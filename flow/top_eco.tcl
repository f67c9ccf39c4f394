source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/vt_share.tcl
source $::env(FLOW_DIR)/top_nets.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/pin_contacts.tcl
source $::env(FLOW_DIR)/clock_trim.tcl
source $::env(PIN_CONTACTS)

# lane views, one for each corner of the session
foreach corner $::env(CORNERS) {
  set view [string tolower $corner]
  read_liberty -corner $view $::env(LANE_VIEWS)/dlbp_lane_$view.lib
}

read_db $::env(ROUTE_DB)
source_tool_hook top_logic
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# timing on the route stage's extracted wires; the constraints are read again
# because the port budgets follow the clock arrivals
foreach corner [string tolower $::env(CORNERS)] {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
read_sdc $::env(SDC)
set start_setup [slack_ps max ss]
set start_hold [slack_ps min]
set limit $::env(CLOCK_SLEW_LIMIT)
lassign [clock_slew_figures tt $limit] start_clock_slew start_clock_pin clock_pins start_clock_over
puts [format "routed top: setup %.1f ps, hold %.1f ps, clock pin slew %.1f ps at TT (%s), %d of %d pins over %s ps" \
  $start_setup $start_hold $start_clock_slew $start_clock_pin $start_clock_over $clock_pins $limit]

# every cell as it stands, to find what a repair adds, resizes or moves
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $states
}

proc changed_since {before inst} {
  set name [$inst getName]
  expr {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}
}

# Legalizes the new, resized and moved cells, with the rest locked where they
# were routed, and routes again every net that reaches one of them, and every
# net whose wires a repair took away. The caller began the incremental global
# route and took out the fill before its edits.
# a clock buffer on a net of its own, wired like the net given as model,
# from source to loads, with its lower left corner at left and bottom
proc clock_copy {master name net_name model source left bottom loads} {
  global block
  set net [odb::dbNet_create $block $net_name]
  $net setSigType [$model getSigType]
  if {[$model getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$model getNonDefaultRule]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm [signal_mterm $master INPUT]] connect $source
  [$inst findITerm [signal_mterm $master OUTPUT]] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

proc route_changes {before step {overflow_limit ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set locked {}
  foreach inst [$block getInsts] {
    if {![changed_since $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![changed_since $before $inst]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$step: $changed_cells cells new, resized or moved; wires of $destroyed of [dict size $touched] nets destroyed"
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/$::env(ECO_NAME)_${step}_congestion.rpt
  set groute_messages [utl::teeStringEnd]
  set overflow [route_overflow $groute_messages]
  if {$overflow_limit eq ""} {
    set overflow_limit $::env(ROUTE_START_OVERFLOW)
  }
  if {$overflow eq "" || $overflow > $overflow_limit} {
    utl::error FLW 70 "global route overflow after the $step: '$overflow' tracks"
  }

  # fill, then the memories' pin strips for the detailed route alone, as in the route stage
  filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
  set m5 [[ord::get_db_tech] findLayer M5]
  set reach [expr {round(0.024 * $dbu)}]
  set pin_strips {}
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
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
    lappend pin_strips [odb::dbObstruction_create $block $m5 [expr {$left - $reach}] [$outline yMin] \
      [expr {$right + $reach}] [$outline yMax]]
  }

  lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
  set route_options {}
  source_tool_hook route
  set route_messages ""
  set counts {}
  for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
    utl::teeStringBegin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed [expr {$call - 1}] \
      -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $::env(STAGE_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1 {*}$route_options
    set messages [utl::teeStringEnd]
    append route_messages $messages
    set violations [router_violations $messages]
    if {$violations eq ""} {
      utl::error FLW 71 "detailed route call $call after the $step printed no violation count"
    }
    lappend counts $violations
    puts "detailed route call $call after the $step: $violations violations"
    if {$violations == 0 || ($call > 1 && $violations > [lindex $counts end-1])} {
      break
    }
  }
  foreach strip $pin_strips {
    odb::dbObstruction_destroy $strip
  }
  set route_log [open $::env(STAGE_DIR)/$::env(ECO_NAME)_messages.txt a]
  puts $route_log $groute_messages
  puts $route_log $route_messages
  close $route_log
  dict create cells $changed_cells nets [dict size $touched] overflow $overflow violations $violations calls $counts
}

# routing as in the route stage
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_ADJUST_LAYERS) $::env(ROUTE_ADJUSTMENT)
cut_capacity_under_straps $::env(STRAP_ADJUSTMENT)
set pass_through_wires [nets_behind [register_inputs u_pt_stage2.*]]
source_tool_hook top_layers
file delete $::env(STAGE_DIR)/$::env(ECO_NAME)_messages.txt

set before [cell_states]
set start_cells [dict size $before]
remove_fillers
global_route -start_incremental

# Leaves over CLOCK_SPLIT_SLEW ps at TT are split in two; the bound lies under
# the 60 ps limit because the new routes and sign-off's extraction move it.
# Every group is chosen on the timing as it stands, before any edit.
set split_bound $::env(CLOCK_SPLIT_SLEW)
set strongest_clock_buffer BUFx12f_ASAP7_75t_R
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

  # A leaf of registers on a weaker buffer takes the tree's strongest one
  # instead of a split. A copy of the buffer on the same branch delays every
  # other leaf there, which moved the pass-through's port registers 20 ps
  # later (trial E3); a larger buffer adds less load to the branch.
  set blocks [llength [lsearch -all -inline -not [lmap iterm [clock_sinks $net] {[[$iterm getInst] getMaster] isBlock}] 0]]
  if {$blocks == 0 && [$master getName] ne $strongest_clock_buffer} {
    lappend plans [list $name $worst upsize]
    continue
  }

  # each block's or memory's clock pins make a group, the registers another;
  # a leaf of registers alone is halved along the longer side of its sinks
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
    if {[llength $sinks] < 2} {
      puts [format "leaf %s at %.1f ps has a single sink and is left" $name $worst]
      continue
    }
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
  if {[dict size $groups] < 2} {
    puts [format "leaf %s at %.1f ps drives one block alone and is left" $name $worst]
    continue
  }
  lappend plans [list $name $worst $groups]
}

# The first group stays on the leaf's buffer, which moves to its centre; each
# other group gets a copy of that buffer on the same source net.
set leaves_split {}
set register_copies [dict create]
set clock_buffers 0
set leaves_upsized 0
foreach plan $plans {
  lassign $plan name worst groups
  set net [$block findNet $name]
  set buffer [[net_driver $net] getInst]
  set master [$buffer getMaster]
  if {$groups eq "upsize"} {
    $buffer swapMaster [[ord::get_db] findMaster $strongest_clock_buffer]
    puts [format "  %s at %.1f ps: %s from %s" $name $worst [$buffer getName] [$master getName]]
    incr leaves_upsized
    continue
  }
  set source [[$buffer findITerm [signal_mterm $master INPUT]] getNet]
  set width [$master getWidth]
  set height [$master getHeight]
  set sinks_before [llength [clock_sinks $net]]
  set first 1
  dict for {group sinks} $groups {
    lassign [centre_of $sinks] x y
    if {$first} {
      $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      set first 0
      continue
    }

    # a block's pins lie on its edge, so its buffer starts just outside that edge
    set macro [[lindex $sinks 0] getInst]
    if {[[$macro getMaster] isBlock]} {
      set outline [$macro getBBox]
      if {$x - [$outline xMin] < [$outline xMax] - $x} {
        set x [expr {[$outline xMin] - $width}]
      } else {
        set x [expr {[$outline xMax] + $width}]
      }
    }
    set split_name [$buffer getName]_split$clock_buffers
    # a memory's two clock pins load 50 fF, so its copy is the strongest buffer
    set copy_master [expr {[[$macro getMaster] isBlock] ? [[ord::get_db] findMaster $strongest_clock_buffer] : $master}]
    set copy [clock_copy $copy_master $split_name ${name}_split$clock_buffers $net $source \
      [expr {$x - $width / 2}] [expr {$y - $height / 2}] $sinks]
    puts "  $group of $name on [$source getName] through $split_name"
    incr clock_buffers
    if {![[$macro getMaster] isBlock]} {
      dict lappend register_copies [$source getName] $copy
    }
  }
  lappend leaves_split [format "%s %.1f ps %d sinks %d groups" [$buffer getName] $worst $sinks_before [dict size $groups]]
}

# The copies of register leaves get a branch of their own: a copy of their
# source's buffer, fed from the net above it. Hung on the source net itself,
# three copies doubled its load on A10, and the pass-through's first stage on
# those leaves was clocked 50 ps after its neighbours at SS.
set branches_added 0
dict for {source_name copies} $register_copies {
  set source [$block findNet $source_name]
  set driver [net_driver $source]
  if {$driver eq "" || ![liberty_flag [[$driver getInst] getMaster] is_buffer]} {
    continue
  }
  set parent [$driver getInst]
  set parent_master [$parent getMaster]
  set parent_input [[$parent findITerm [signal_mterm $parent_master INPUT]] getNet]
  set branch_master [[ord::get_db] findMaster $strongest_clock_buffer]
  set branch_name [$parent getName]_branch$branches_added
  set inputs [lmap copy $copies {$copy findITerm [signal_mterm [$copy getMaster] INPUT]}]
  lassign [centre_of $inputs] x y
  clock_copy $branch_master $branch_name ${source_name}_branch$branches_added $source $parent_input \
    [expr {$x - [$branch_master getWidth] / 2}] [expr {$y - [$branch_master getHeight] / 2}] $inputs
  puts "  [llength $copies] copies on $source_name moved to $branch_name on [$parent_input getName]"
  incr branches_added
  incr clock_buffers
}
fence_clock_buffers
puts "leaves split: [llength $leaves_split], branches added: $branches_added, clock buffers added: $clock_buffers, leaf buffers upsized: $leaves_upsized"
foreach line $leaves_split {
  puts "  $line"
}

# Every port but the clocks gets a buffer of its own by its pin: an input that
# meets more than one cell or a cell that is no buffer, and an output whose
# driver is no buffer or inverter (a lane's pin, a register or a gate).
# Inverters count, as sign-off takes them. The buffers are kept through the repairs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set direction [$bterm getIoType]
  if {$direction eq "INPUT"} {
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
  } elseif {$direction eq "OUTPUT"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[liberty_flag $master is_buffer] || [liberty_flag $master is_inverter]} {
      continue
    }
  } else {
    continue
  }
  set name port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set port_buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location $location \
    -buffer_name $name -net_name ${name}_net]
  set_dont_touch $port_buffer
  lappend port_buffers "[$bterm getName] [string tolower $direction]"
}
puts "port buffers: [llength $port_buffers]"
foreach line $port_buffers {
  puts "  $line"
}

# the split and the port buffers are routed and extracted before the repairs time them
set split_route [dict create cells 0 nets 0 overflow 0 violations 0 calls {}]
if {$clock_buffers > 0 || [llength $port_buffers] > 0} {
  set split_route [route_changes $before split]
  extract_and_time $::env(STAGE_DIR)/$::env(ECO_NAME)_split.spef
  lassign [clock_slew_figures tt $limit] worst pin pins over
  puts [format "after the split: clock pin slew %.1f ps at TT (%s), %d of %d pins over %s ps" $worst $pin $over $pins $limit]
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
}

# The tree builder balanced the top's registers and the lanes on estimated
# wires, and once routed they spread over 70 to 95 ps at SS (A16, B14), the
# lanes of revision B 30 to 60 ps after the top's own. Early branches of the
# top get delay buffers until every register lies within CLOCK_TRIM_WINDOW ps
# of the latest, and each early lane gets delay buffers towards their mean. Each
# round is routed and extracted before the next one measures.
set trim_figures {}
set trim_route_violations 0
for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS) + 1} {incr round} {
  if {$round > $::env(CLOCK_TRIM_ROUNDS)} {
    lappend trim_figures [lindex [measure_clock_tree $round] 0]
    break
  }
  lassign [trim_clock_tree $round] figures edits
  lappend trim_figures $figures
  puts "clock trim: $figures; $edits edits"
  if {$edits == 0} {
    break
  }
  fence_clock_buffers
  global_connect
  # The second round's first incremental route rebuilds every guide, and on
  # revision B it left 24 tracks over in scattered gcells (B20); the trim's
  # routes take the route stage's bound, and its router violations judge.
  set trim_route [route_changes $before trim$round $::env(CLOCK_TRIM_ROUTE_OVERFLOW)]
  incr trim_route_violations [dict get $trim_route violations]
  extract_and_time $::env(STAGE_DIR)/$::env(ECO_NAME)_trim.spef
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
}
if {$trim_route_violations > 0} {
  utl::error FLW 76 "the clock trim's routes left $trim_route_violations router violations"
}

# Slew and load repair. The timer gives a net under case analysis no ramp
# from its driver, so the long scan enable nets read a tenth of what sign-off
# reads; scan_en and test_mode are freed for this repair alone. Freed, they
# read about 10% over sign-off, and SLEW_MARGIN keeps the rest in hand. On
# wires that reach beyond MAX_WIRE_LENGTH the timer reads down to 0.6 times
# sign-off's slew, so these nets lose their wires first, because the repair
# cuts no routed net for its length.
set scan_controls [get_ports {scan_en test_mode}]
unset_case_analysis $scan_controls
set max_reach [expr {$::env(MAX_WIRE_LENGTH) * $dbu}]
set long_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [set driver [net_driver $net]] eq ""} {
    continue
  }
  lassign [iterm_centre $driver] driver_x driver_y
  set reach 0
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach > $max_reach && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend long_nets [$net getName]
  }
}
puts "long nets: [llength $long_nets] over $::env(MAX_WIRE_LENGTH) um from their drivers"

# Only the nets that break a limit less the margins, and the long nets, are
# open to the repair. Its own aim at block pins, which no limit asks for,
# buffered 3,093 nets into and over the lanes and overflowed M6 by 726 tracks
# in a first trial on run T2, and 902 nets and 452 tracks with the lanes' pin
# nets kept out.
set_max_transition [expr {$::env(SLEW_LIMIT) * (100 - $::env(SLEW_MARGIN)) / 100.0}] [current_design]
set repair_nets [dict create]
foreach name $long_nets {
  dict set repair_nets $name 1
}
set slew_pins 0
foreach corner [string tolower $::env(CORNERS)] {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[catch {get_nets -of_objects [get_pins $name]} nets]} {
      set nets [get_nets -of_objects [get_ports $name]]
    }
    foreach net $nets {
      dict set repair_nets [get_full_name $net] 1
    }
    incr slew_pins
  }
}
set_max_transition 1e6 [current_design]
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $repair_nets [$net getName]]} {
    lappend kept_nets [$net getName]
  }
}
puts "slew and load: $slew_pins pin checks over the limits less the margins; [dict size $repair_nets] nets open to the repair"
set kept_nets [get_nets $kept_nets]
set_dont_touch $kept_nets
set cells_before_design [llength [$block getInsts]]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set design_buffers [expr {[llength [$block getInsts]] - $cells_before_design}]
unset_dont_touch $kept_nets
read_sdc $::env(SDC)

repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)

# Hold repair pads a port input with whole buffers against the fast corner's
# clock, and at SS each of them costs about 2.5 times its FF delay, so on some
# pass-through inputs the padding outgrows the setup budget. On a port path
# short of SETUP_MARGIN at SS, hold buffers come out again, the most SS delay
# for the least FF delay first, while hold keeps HOLD_MARGIN at every corner.
set hold_trimmed {}
set ports_short {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_MARGIN)] {
  set start [get_full_name [get_property $path_end startpoint]]
  if {[llength [get_ports -quiet $start]] == 0} {
    continue
  }
  set end_pin [get_property $path_end endpoint]
  set short [expr {$::env(SETUP_MARGIN) - [get_property $path_end slack]}]

  # each hold buffer's delay on the setup path and on each corner's hold path
  set buffers [dict create]
  set corner_slack [dict create]
  foreach {side corner} {max ss min ss min ff} {
    if {$side eq "max"} {
      set timed $path_end
    } else {
      set timed [find_timing_paths -path_delay min -corner $corner -to $end_pin]
      dict set corner_slack $corner [get_property $timed slack]
    }
    set before ""
    foreach point [get_property $timed points] {
      set pin [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {[regexp {^(hold\d+)/Y$} $pin -> name] && $before ne ""} {
        dict set buffers $name $side$corner [expr {$arrival - $before}]
      }
      set before $arrival
    }
  }

  set order {}
  dict for {name delays} $buffers {
    if {[dict size $delays] == 3 && [dict get $delays minff] > 0} {
      lappend order [list $name [expr {[dict get $delays maxss] / [dict get $delays minff]}]]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $order] {
    if {$short <= 0} {
      break
    }
    set name [lindex $entry 0]
    set delays [dict get $buffers $name]
    set ff_left [expr {[dict get $corner_slack ff] - [dict get $delays minff]}]
    set ss_left [expr {[dict get $corner_slack ss] - [dict get $delays minss]}]
    if {$ff_left < $::env(HOLD_MARGIN) || $ss_left < $::env(HOLD_MARGIN)} {
      continue
    }
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    dict set corner_slack ff $ff_left
    dict set corner_slack ss $ss_left
    set short [expr {$short - [dict get $delays maxss]}]
    lappend hold_trimmed $name
  }
  if {$short > 0} {
    lappend ports_short [format "%s %.1f" $start $short]
  }
}
puts "port paths: [llength $hold_trimmed] hold buffers taken out, [llength $ports_short] paths still short of $::env(SETUP_MARGIN) ps"
foreach line $ports_short {
  puts "  $line"
}

limit_slvt_share $::env(SLVT_MAX_PCT)
global_connect

set repair_route [route_changes $before repair]

# Gate contacts that the new routes wall in with M1 (the deck's V0.M1.AUX.3)
# get an M1 bar on one side while their nets are routed again, so that the
# router reaches each pin from another side. A contact that is walled in
# again, or whose pin the router then leaves unreached, is barred on its next
# side in another pass. The bars are not kept.
set enclosed [enclosed_contacts $pin_contacts]
set access_route [dict create cells 0 nets 0 overflow 0 violations 0 calls {}]
set access_passes 0
set sides_left [dict create]
set pending $enclosed
while {[llength $pending] > 0} {
  incr access_passes
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  set bars {}
  foreach entry $pending {
    set key [join [lrange $entry 0 1] /]
    if {![dict exists $sides_left $key]} {
      dict set sides_left $key [contact_sides $entry]
    }
    set sides [dict get $sides_left $key]
    if {[llength $sides] == 0} {
      utl::error FLW 77 "pin contact $key stays walled in or unreached with each side barred in turn"
    }
    dict set sides_left $key [lrange $sides 1 end]
    puts "enclosed pin contact, pass $access_passes: $entry"
    lappend bars [bar_contact $entry [lindex $sides 0]]
    set wire [[$block findNet [lindex $entry 2]] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set access_route [route_changes $before access$access_passes]
  foreach bar $bars {
    odb::dbObstruction_destroy $bar
  }
  unset -nocomplain open_net_names
  source_tool_hook access_fix
  if {![info exists open_net_names]} {
    utl::error FLW 78 "no list of open nets after the pin-contact repair"
  }
  set pending [contacts_left $pending $pin_contacts $open_net_names]
}
set still_enclosed [enclosed_contacts $pin_contacts]

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set summary [open $::env(STAGE_DIR)/$::env(ECO_NAME)_summary.txt w]
puts $summary [format "start_setup_worst_slack_ps %.1f" $start_setup]
puts $summary [format "start_hold_worst_slack_ps %.1f" $start_hold]
puts $summary [format "start_tt_clock_slew_ps %.1f %s" $start_clock_slew $start_clock_pin]
puts $summary "start_tt_clock_pins_over_${limit}_ps $start_clock_over of $clock_pins"
puts $summary "leaves_split [llength $leaves_split]"
puts $summary "split_branches $branches_added"
puts $summary "leaf_buffers_upsized $leaves_upsized"
puts $summary "clock_buffers_added $clock_buffers"
puts $summary "port_buffers_added [llength $port_buffers] [lmap line $port_buffers {lindex $line 0}]"
puts $summary "split_router_calls [join [dict get $split_route calls] { }]"
foreach figures $trim_figures {
  puts $summary "clock_trim $figures"
}
puts $summary "long_nets_cut [llength $long_nets]"
puts $summary "slew_and_load_nets_repaired [dict size $repair_nets]"
puts $summary "design_repair_cells_added $design_buffers"
puts $summary "changed_cells [dict get $repair_route cells]"
puts $summary "rerouted_nets [dict get $repair_route nets]"
puts $summary "hold_buffers $hold_buffers"
puts $summary "port_hold_buffers_removed [llength $hold_trimmed]"
puts $summary "port_paths_short [llength $ports_short]"
puts $summary "groute_overflow_tracks [dict get $repair_route overflow]"
puts $summary "router_violations [dict get $repair_route violations]"
puts $summary "router_calls [join [dict get $repair_route calls] { }]"
puts $summary "enclosed_contacts_in [llength $enclosed] [lmap entry $enclosed {join [lrange $entry 0 1] /}]"
puts $summary "access_router_violations [dict get $access_route violations]"
puts $summary "access_router_calls [join [dict get $access_route calls] { }]"
puts $summary "access_passes $access_passes"
puts $summary "enclosed_contacts_out [llength $still_enclosed] [lmap entry $still_enclosed {join [lrange $entry 0 1] /}]"
puts $summary [format "slvt_pct %.1f" [slvt_share]]
puts $summary "cell_count [llength [$block getInsts]]"
puts $summary "logic_cells_added [expr {[dict size [cell_states]] - $start_cells}]"
close $summary

if {[llength $still_enclosed] > 0} {
  utl::error FLW 74 "[llength $still_enclosed] pin contacts stay walled in by M1"
}

save_stage $::env(ECO_NAME)

extract_and_time $::env(STAGE_DIR)/$::env(ECO_NAME).spef
set report $::env(STAGE_DIR)/$::env(ECO_NAME)_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $report
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $report
}
report_checks -path_delay max -corner ss -group_path_count 40 -endpoint_path_count 1 -format end \
  > $::env(STAGE_DIR)/$::env(ECO_NAME)_endpoints.rpt
report_checks -path_delay min -corner ff -group_path_count 40 -endpoint_path_count 1 -format end \
  >> $::env(STAGE_DIR)/$::env(ECO_NAME)_endpoints.rpt

# slews against the limits, with the scan controls free as in the repair
unset_case_analysis $scan_controls
set slew_report $::env(STAGE_DIR)/$::env(ECO_NAME)_slew.rpt
file delete $slew_report
set slew_over [dict create]
foreach corner [string tolower $::env(CORNERS)] {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner $corner -digits 1
  set text [sta::redirect_string_end]
  dict set slew_over $corner [regexp -all {VIOLATED} $text]
  set file [open $slew_report a]
  puts $file "corner $corner\n$text"
  close $file
}
read_sdc $::env(SDC)

set summary [open $::env(STAGE_DIR)/$::env(ECO_NAME)_summary.txt a]
foreach corner [string tolower $::env(CORNERS)] {
  puts $summary [format "eco_${corner}_setup_worst_slack_ps %.1f" [slack_ps max $corner]]
  puts $summary [format "eco_${corner}_hold_worst_slack_ps %.1f" [slack_ps min $corner]]
  puts $summary "eco_${corner}_slew_and_load_pins_over [dict get $slew_over $corner]"
}
puts $summary [format "eco_setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
lassign [clock_slew_figures tt $limit] worst pin pins over
puts $summary [format "eco_tt_clock_slew_ps %.1f %s" $worst $pin]
puts $summary "eco_tt_clock_pins_over_${limit}_ps $over of $pins"
close $summary
puts [exec cat $::env(STAGE_DIR)/$::env(ECO_NAME)_summary.txt]

if {$over > 0} {
  utl::error FLW 72 [format "clock pin slew %.1f ps at TT on %s, %d of %d pins over %s ps" $worst $pin $over $pins $limit]
}
