source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/pin_contacts.tcl
source $::env(PIN_CONTACTS)

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_ADJUST_LAYERS) $::env(ROUTE_ADJUSTMENT)

# pin contacts walled in by the router's M1
set enclosed [enclosed_contacts $pin_contacts]
puts "enclosed pin contacts: [llength $enclosed]"
foreach entry $enclosed {
  puts "  $entry"
}
set summary [open $::env(STAGE_DIR)/access_fix_summary.txt w]
puts $summary "enclosed_contacts_in [llength $enclosed] [lmap entry $enclosed {join [lrange $entry 0 1] /}]"
close $summary

# with none the database goes on as it is
if {[llength $enclosed] == 0} {
  save_stage access_fix
  exit
}

# Bars on one side of each, the nets routed again, the bars taken away. A
# contact that is walled in again, or whose pin the router leaves unreached,
# is barred on its next side in another pass.
set bars_placed 0
set passes 0
set sides_left [dict create]
set touched [dict create]
set pending $enclosed
while {[llength $pending] > 0} {
  incr passes
  global_route -start_incremental -allow_congestion
  set bars {}
  set pass_nets [dict create]
  foreach entry $pending {
    set key [join [lrange $entry 0 1] /]
    if {![dict exists $sides_left $key]} {
      dict set sides_left $key [contact_sides $entry]
    }
    set sides [dict get $sides_left $key]
    if {[llength $sides] == 0} {
      utl::error FLW 109 "pin contact $key stays walled in or unreached with each side barred in turn"
    }
    dict set sides_left $key [lrange $sides 1 end]
    lappend bars [bar_contact $entry [lindex $sides 0]]
    incr bars_placed
    set net_name [lindex $entry 2]
    dict set touched $net_name [$block findNet $net_name]
    dict set pass_nets $net_name [$block findNet $net_name]
  }
  lassign [settle_and_route {} pass_nets $::env(STAGE_DIR)/access_fix_drc.rpt] overflow counts
  foreach bar $bars {
    odb::dbObstruction_destroy $bar
  }
  unset -nocomplain open_net_names
  source_tool_hook access_fix
  if {![info exists open_net_names]} {
    utl::error FLW 110 "no list of open nets after the repair"
  }
  set pending [contacts_left $pending $pin_contacts $open_net_names]
}

set left [enclosed_contacts $pin_contacts]
puts "enclosed pin contacts after the repair: [llength $left]"
foreach entry $left {
  puts "  $entry"
}

# the router's check of the whole lane, antennas and opens
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
utl::teeStringBegin
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -check_only \
  -output_drc $::env(STAGE_DIR)/access_fix_drc.rpt -verbose 1
set violations [router_violations [utl::teeStringEnd]]
if {$violations eq ""} {
  utl::error FLW 103 "the check of the lane printed no violation count"
}
set antenna_violations [check_antennas -report_file $::env(STAGE_DIR)/access_fix_antenna.rpt]
unset -nocomplain open_nets
source_tool_hook access_fix
if {![info exists open_nets]} {
  utl::error FLW 107 "no count of open nets"
}

set summary [open $::env(STAGE_DIR)/access_fix_summary.txt a]
puts $summary "contacts_barred $bars_placed"
puts $summary "passes $passes"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "overflow_tracks $overflow"
puts $summary "router_calls [join $counts { }]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_violations"
puts $summary "open_nets $open_nets"
puts $summary "enclosed_contacts_out [llength $left] [lmap entry $left {join [lrange $entry 0 1] /}]"
close $summary
if {$violations > 0} {
  utl::error FLW 104 "$violations router violations remain in the lane"
}
if {[llength $left] > 0} {
  utl::error FLW 105 "[llength $left] pin contacts stay walled in by M1"
}
if {$open_nets > 0} {
  utl::error FLW 108 "$open_nets nets are open after the repair"
}

# written before extraction, which drops the router's patches
save_stage access_fix

extract_and_time $::env(STAGE_DIR)/access_fix.spef
set report $::env(STAGE_DIR)/access_fix_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $report
foreach corner {ff ss} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 >> $report
}
set summary [open $::env(STAGE_DIR)/access_fix_summary.txt a]
foreach corner [string tolower $::env(CORNERS)] {
  puts $summary [format "access_fix_%s_setup_worst_slack_ps %.1f" $corner [slack_ps max $corner]]
  puts $summary [format "access_fix_%s_hold_worst_slack_ps %.1f" $corner [slack_ps min $corner]]
}
close $summary
puts [exec cat $::env(STAGE_DIR)/access_fix_summary.txt]

foreach corner [string tolower $::env(CORNERS)] {
  foreach side {max min} {
    if {[slack_ps $side $corner] < 0} {
      utl::error FLW 106 [format "%s slack %.1f ps at %s after the repair" $side [slack_ps $side $corner] $corner]
    }
  }
}
