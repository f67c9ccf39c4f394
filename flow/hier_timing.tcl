set out $::env(STAGE_DIR)

# wires of the top estimated from its placement, for a top that has no extraction yet
if {[info exists ::env(ESTIMATE_DEF)]} {
  source $::env(FLOW_DIR)/kit.tcl
  read_def $::env(ESTIMATE_DEF)
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  exit
}

foreach name {LANE_NETLIST LANE_SPEF TOP_NETLIST TOP_SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "hier timing: $name $::env($name) is missing"
  }
}
# the constraints take the mode from SIGNOFF_MODE and would fall back on func
if {[lsearch -exact {func shift} $::env(SIGNOFF_MODE)] < 0} {
  error "hier timing: mode '$::env(SIGNOFF_MODE)' is neither func nor shift"
}
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# cells of one corner; the SRAMs have a typical view only
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels from their netlists, so that no view of the lane takes part
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dlbp_top

read_spef $::env(TOP_SPEF)
set lanes [lsort [lmap cell [get_cells -filter "ref_name == dlbp_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
  error "hier timing: [llength $lanes] lane instances, not 4"
}
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# The top's constraints time the lanes' inner paths too. Only the top's ports
# have delays, so the lanes' own port budgets take no part here.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set summary [open $out/summary.part w]
proc figure {key value {format %.1f}} {
  puts $::summary "$key [format $format $value]"
}

# whole hierarchy
figure setup_wns_ps [worst_slack -max]
figure setup_tns_ps [total_negative_slack -max]
figure hold_wns_ps [worst_slack -min]
figure hold_tns_ps [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out/hold.rpt

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "hier timing: no count of unannotated drivers"
}
figure unannotated_drivers $unannotated %d

# An unannotated driver must load nothing, as an unused adder output or
# address bit does. One with a load has lost its wires from a SPEF.
set loaded_unannotated 0
with_output_to_variable unannotated_list {report_parasitic_annotation -report_unannotated}
foreach line [lrange [split $unannotated_list "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  }
  if {![llength $net]} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    incr loaded_unannotated
    puts "hier timing: $name drives [llength $loads] loads without parasitics"
  }
}
figure unannotated_loaded_drivers $loaded_unannotated %d

# paths into and out of each lane
file delete $out/boundary.rpt
foreach lane $lanes {
  foreach {side direction} {in input out output} {
    set pins [get_pins -of_objects [get_cells $lane] -filter "direction == $direction"]
    foreach {check delay} {setup max hold min} {
      set slacks {}
      foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
        lappend slacks [get_property $path slack]
      }
      if {[llength $slacks] == 0} {
        error "hier timing: no $check path $side $lane"
      }
      figure ${lane}_${side}_${check}_ps [tcl::mathfunc::min {*}$slacks]
    }
    report_checks -through $pins -path_delay min_max -group_path_count 2 -digits 1 >> $out/boundary.rpt
  }
}

# Clock insertion delay at every register of the hierarchy. A register's
# latency is taken midway between its early and late arrival, so that the
# derates do not show as skew. SRAMs and clock gates are no sinks of the tree.
proc sink_pins {clock edge} {
  set sinks {}
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $master is_memory] || [get_property $master is_macro] || [get_property $master is_clock_gate]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

set clock_report [open $out/clocks.rpt w]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {[llength [sink_pins $clock fall]] > 0} {
    error "hier timing: registers on the falling edge of $clock are not measured"
  }
  set groups [dict create all {} top {}]
  foreach lane $lanes {
    dict set groups $lane {}
  }
  foreach pin [sink_pins $clock rise] {
    set name [get_full_name $pin]
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set group top
    foreach lane $lanes {
      if {[string first $lane/ $name] == 0} {
        set group $lane
      }
    }
    dict lappend groups all [list $latency $name]
    dict lappend groups $group [list $latency $name]
  }
  if {[llength [dict get $groups all]] == 0} {
    error "hier timing: $clock reaches no register"
  }

  dict for {group sinks} $groups {
    if {[llength $sinks] == 0} {
      continue
    }
    set sorted [lsort -real -index 0 $sinks]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set key [expr {$group eq "all" ? $clock : "${clock}_$group"}]
    figure ${key}_registers [llength $sinks] %d
    figure ${key}_latency_min_ps $early
    figure ${key}_latency_max_ps $late
    figure ${key}_latency_mean_ps [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    figure ${key}_skew_ps [expr {$late - $early}]
    puts $clock_report [format "%-14s %6d registers  min %6.1f ps at %s" $key [llength $sinks] $early $early_pin]
    puts $clock_report [format "%-14s %6s            max %6.1f ps at %s" "" "" $late $late_pin]
  }
}
close $clock_report

# worst hold slack at each output port, which revision B's last ECO reads
set port_report [open $out/ports.part w]
foreach port [get_ports -filter "direction == output"] {
  set paths [find_timing_paths -to $port -path_delay min]
  if {[llength $paths]} {
    puts $port_report [format "%s %.1f" [get_full_name $port] [get_property [lindex $paths 0] slack]]
  }
}
close $port_report
file rename -force $out/ports.part $out/ports.txt

close $summary
file rename -force $out/summary.part $out/summary.txt
