# The pair buses, the context push and the pass-through keep to M6 and M7,
# whose tracks over the lanes the floorplan leaves to them. Repair buffers
# added since placement hand the rule on to the nets behind them.
set upper_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dlbp_lane"} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^(cbw_|ctx_push_)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend upper_nets [[$iterm getNet] getName]
      }
    }
  }
}
set upper_nets [lsort -unique $upper_nets]
if {[llength $upper_nets] > 0} {
  set_net_routing -layers M6-M7 [get_nets $upper_nets]
}
if {[llength $::pass_through_wires] > 0} {
  set_net_routing -layers M6-M7 [get_nets $::pass_through_wires]
}
puts "upper layers: [llength $upper_nets] bus and push nets, [llength $::pass_through_wires] pass-through nets on M6 and M7"

# The clock nets above the leaves keep to M5 to M7, where the builder
# estimated them. On M2 to M4 the long branches to the north strip and the
# east column came out up to 200 ps slower than the tree was built for.
proc hold_clock_trunk {} {
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_flop [[$iterm getInst] getMaster]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      lappend trunk_nets [$net getName]
    }
  }
  if {[llength $trunk_nets] > 0} {
    set_net_routing -layers M5-M7 [get_nets $trunk_nets]
  }
  puts "clock trunk: [llength $trunk_nets] nets on M5 to M7"
}
hold_clock_trunk
