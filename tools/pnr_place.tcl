# The distributor broadcast and the context push keep to M6 and M7, the
# tracks that the top's floorplan reserves for them over the lanes' north band.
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
if {[llength $upper_nets] > 0} {
  set upper_nets [lsort -unique $upper_nets]
  set_net_routing -layers M6-M7 [get_nets $upper_nets]
  puts "upper layers: [llength $upper_nets] nets kept to M6 and M7"
}
