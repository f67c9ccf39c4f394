source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl

read_db $::env(STAGE_DIR)/floorplan.odb
set block [ord::get_db_block]
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
source $platform/setRC.tcl
source_tool_hook place

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# chains by location, then placement again with the chain wires
write_scan_flops $::env(STAGE_DIR)/scan_flops.txt
set counts {}
foreach count $::env(SCAN_CHAINS) {
  lappend counts --count $count
}
exec python3 $::env(FLOW_DIR)/scan_chains.py $::env(STAGE_DIR)/scan_flops.txt $::env(STAGE_DIR)/scan_chains.txt \
  {*}$counts >@ stdout
apply_chains $::env(STAGE_DIR)/scan_chains.txt
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# slew, capacitance and fanout, then every cell on a row, so that the
# report times a legal placement; new buffers join the supplies
repair_design
global_connect
detailed_placement

save_stage place
source $::env(FLOW_DIR)/place_report.tcl
source $::env(FLOW_DIR)/place_checks.tcl
