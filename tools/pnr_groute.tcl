# the router's own reading of the tightest area, beside the overflow; after a
# repair on the routes the last reading is the one that stands
set tightest ""
foreach line [split $route_messages "\n"] {
  regexp {GRT-9011\] (.*)} $line -> tightest
}
set summary [open $::env(STAGE_DIR)/groute_summary.txt a]
puts $summary "groute_tightest $tightest"
close $summary
