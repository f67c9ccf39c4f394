# opens by metal alone, from the router's own wiring check, with the open
# nets' names from its list of faults
utl::teeStringBegin
set open_nets [check_wiring -verbose]
set wiring_faults [utl::teeStringEnd]
set open_net_names {}
foreach line [split $wiring_faults "\n"] {
  if {[regexp {^Open\s+(\S+)\s} $line -> name]} {
    lappend open_net_names $name
  }
}
set open_net_names [lsort -unique $open_net_names]
