foreach name {TOP_NETLIST TOP_DEF LANE_NETLIST LANE_DEF} {
  if {![file exists $::env($name)]} {
    error "flat timing: $::env($name) is missing"
  }
}
set out $::env(STAGE_DIR)

# wires of one placed level, each in a session of its own
proc level_parasitics {level out} {
  uplevel #0 [list source $::env(FLOW_DIR)/kit.tcl]
  read_def $::env([string toupper $level]_DEF)
  source $::platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/flat_$level.spef
}
if {[info exists ::env(FLAT_LEVEL)]} {
  level_parasitics $::env(FLAT_LEVEL) $out
  exit
}

# the top with its four lanes as instances of the lane's own netlist, from
# Liberty alone, so that no abstract or timing view of the lane takes part
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dlbp_top

read_spef $out/flat_top.spef
set lanes [get_cells -filter "ref_name == dlbp_lane" *]
if {[llength $lanes] != 4} {
  error "flat timing: [llength $lanes] lane instances, not 4"
}
foreach lane $lanes {
  read_spef -path [get_name $lane] $out/flat_lane.spef
}
read_sdc $::env(SDC)

# paths that enter or leave a lane, at the slow corner
set report $out/flat_timing.rpt
set summary [open $out/flat_timing_summary.txt w]
foreach lane $lanes {
  set name [get_name $lane]
  foreach {side direction} {into input out_of output} {
    set pins [get_pins -of_objects $lane -filter "direction == $direction"]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        error "flat timing: no $check path $side $name"
      }
      set slack [get_property [lindex $paths 0] slack]
      puts $summary [format "%s %s %s %.1f ps" $name $check $side $slack]
    }
    report_checks -through $pins -path_delay min_max -group_path_count 3 -digits 1 >> $report
  }
}
close $summary
