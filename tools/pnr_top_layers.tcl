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
