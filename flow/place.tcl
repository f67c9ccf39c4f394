source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pass_through.tcl
source $::env(FLOW_DIR)/vt_share.tcl

read_db $::env(STAGE_DIR)/floorplan.odb
set block [ord::get_db_block]
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
source $platform/setRC.tcl
source_tool_hook place
if {[$block getName] eq "dlbp_top"} {
  source_tool_hook top_logic
}

hold_pass_through
global_placement -timing_driven {*}$::env(PLACE_OPTIONS) -density $::env(PLACE_DENSITY)

# chains by location, then placement again with the chain wires
write_scan_flops $::env(STAGE_DIR)/scan_flops.txt
set counts {}
foreach count $::env(SCAN_CHAINS) {
  lappend counts --count $count
}
# a later revision of the same netlist keeps the first one's chains, so that
# the two netlists differ only in buffers and sizes
if {[info exists ::env(SCAN_CHAIN_ORDER)] && $::env(SCAN_CHAIN_ORDER) ne ""} {
  exec python3 $::env(FLOW_DIR)/scan_order.py $::env(STAGE_DIR)/scan_flops.txt $::env(STAGE_DIR)/scan_chains.txt \
    --order $::env(SCAN_CHAIN_ORDER) {*}$counts >@ stdout
} else {
  exec python3 $::env(FLOW_DIR)/scan_chains.py $::env(STAGE_DIR)/scan_flops.txt $::env(STAGE_DIR)/scan_chains.txt \
    {*}$counts >@ stdout
}
apply_chains $::env(STAGE_DIR)/scan_chains.txt
global_placement -timing_driven -incremental {*}$::env(PLACE_OPTIONS) -density $::env(PLACE_DENSITY)

# pass-through repeaters in the gaps between the lanes
buffer_pass_through
source_tool_hook repeaters

# slew, capacitance and long wires, then every cell on a row
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
global_connect
detailed_placement

# setup at the slow corner with sign-off's derates, which the constraints set
estimate_parasitics -placement
# the tree is not built yet, so the repair must not lean on clock changes
repair_timing -setup -skip_last_gasp
limit_slvt_share $::env(SLVT_MAX_PCT)
global_connect
detailed_placement

save_stage place
source $::env(FLOW_DIR)/place_report.tcl
source $::env(FLOW_DIR)/place_checks.tcl
