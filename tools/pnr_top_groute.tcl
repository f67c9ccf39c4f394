# the router's own reading of the tightest area, beside the overflow
set summary [open $::env(STAGE_DIR)/top_groute_summary.txt a]
foreach line [split $route_messages "\n"] {
  if {[regexp {GRT-9011\] (.*)} $line -> tightest]} {
    puts $summary "groute_tightest $tightest"
  }
}
close $summary
