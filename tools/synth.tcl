proc words_of {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [regexp -all -inline {\S+} $text]
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# libraries: standard cells first (their units hold), macros last
read_liberty [words_of $::env(SYNTH_LIBS)]

# DFFHQx4 and the other flops without a scan twin are barred, so that every
# register maps to DFFHQN and can be swapped for SDFH after placement
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF* ICG*
}

# sources
set boxes {}
foreach box [words_of $::env(SYNTH_BLACKBOXES)] {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes [words_of $::env(SYNTH_FILES)]

set_reset_inputs [words_of $::env(SYNTH_RESETS)]

# registers pair by name with the rtl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sign-off counts port budgets from the registers' mean clock arrival, so the
# estimate must not charge the depth of the clock tree to paths at the ports
set_layout_estimate -figures {latency 0}

set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also one whose enable turns out constant
set gates [get_cells -quiet -filter {ref_name =~ ICG*} *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

write_netlist $out/synth.v
write_reference -findings $out/ref.findings $out/ref.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_worst_slack -max > $out/slack.txt

# threshold mix
set total 0
set flavours [dict create]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    continue
  }
  incr total
  dict incr flavours $flavour
}
set channel [open $out/vt.txt w]
puts $channel "cells $total"
dict for {flavour count} $flavours {
  puts $channel [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $channel
