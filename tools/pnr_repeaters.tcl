# the pass-through between its stages crosses the whole die over the lanes on M6 and M7
if {[llength $::pass_through_wires] > 0} {
  set_net_routing -layers M6-M7 [get_nets $::pass_through_wires]
  puts "upper layers: [llength $::pass_through_wires] pass-through nets kept to M6 and M7"
}
