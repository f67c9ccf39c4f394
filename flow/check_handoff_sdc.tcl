# a hand-off constraint file must read in a bare static timer: no sourced
# file, no procedure or variable of the sign-off helper, and every name found
set sdc $::env(SDC)
set source [open $sdc]
set text [read $source]
close $source
foreach word {source at_mean_arrival mean_clock_arrival ::env( ::sdc_mode ::clock_tree_built} {
  if {[string first $word $text] >= 0} {
    puts "handoff sdc: FAIL, $sdc holds '$word'"
    exit 1
  }
}

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

if {[catch {read_sdc $sdc} message]} {
  puts "handoff sdc: FAIL, $sdc does not read: $message"
  exit 1
}
read_spef $::env(SPEF)

puts "handoff sdc: [file tail $sdc] reads, [llength [all_clocks]] clocks"
report_worst_slack -max
report_worst_slack -min
