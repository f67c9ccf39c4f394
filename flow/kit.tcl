set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  read_lef $lef
}

# one corner a session, SS unless a view of another is written; the routing
# stages name several (CORNERS), and the SRAMs' typical view serves each
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
set corner_option {}
if {[llength $corners] > 0} {
  define_corners {*}[string tolower $corners]
}
foreach corner [expr {[llength $corners] > 0 ? $corners : [list $corner]}] {
  if {[llength $corners] > 0} {
    set corner_option [list -corner [string tolower $corner]]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}
foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
  read_liberty $lib
}

# the platform's barred cells: the smallest drives and the delay cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# hooks of the place-and-route tool, when present
proc source_tool_hook {name} {
  set hook [file join $::env(TOOLS_DIR) pnr_$name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc save_stage {name} {
  set out $::env(STAGE_DIR)
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
}

# worst slack in ps (the libraries' unit), of one corner or of all
proc slack_ps {side {corner ""}} {
  if {$corner eq ""} {
    return [worst_slack -$side]
  }
  return [worst_slack -$side -corner $corner]
}

# overflow in tracks from the total row of the router's final congestion table;
# empty when no table was printed
proc route_overflow {messages} {
  set overflow ""
  foreach line [split $messages "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
  }
  return $overflow
}
