# congestion: the router tries a copy of the placed design, without timing
utl::teeStringBegin
set routable [check_routability -report_file $::env(STAGE_DIR)/congestion.rpt]
set route_messages [utl::teeStringEnd]
set congestion [open $::env(STAGE_DIR)/congestion.txt w]
puts $congestion "routable $routable"
foreach line [split $route_messages "\n"] {
  if {[regexp {GRT-} $line]} {
    puts $congestion $line
  }
}
close $congestion
