source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan controls
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
# functional mode holds scan and test off, and shift mode holds both on
set_case_analysis $scan_level [get_ports scan_en]
set_case_analysis $scan_level [get_ports test_mode]

# port drivers and loads
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the kit gives the SRAMs a typical view only, so they carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# encoder stream
set core_side [at_mean_arrival clk]
set encoder_in [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tid}]
set_input_delay {*}$core_side -max 400 $encoder_in
set_input_delay {*}$core_side -min 0 $encoder_in
set_output_delay {*}$core_side -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_axis_tready]

# mapper stream
set mapper_out [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tid m_axis_tuser}]
set_input_delay {*}$core_side -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_side -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_side -max 450 $mapper_out
set_output_delay {*}$core_side -min 0 $mapper_out

# pass-through bus
set_input_delay {*}$core_side -max 550 [get_ports pt_in]
set_input_delay {*}$core_side -min 0 [get_ports pt_in]
set_output_delay {*}$core_side -max 500 [get_ports pt_out]
set_output_delay {*}$core_side -min 0 [get_ports pt_out]

# scan, with the pclk domain's chain on the last port pair
set apb_side [at_mean_arrival pclk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max 400 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 400 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$apb_side -max 400 [get_ports {scan_in[39]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb_side -max 400 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[39]}]

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 4000 $apb_in
set_input_delay {*}$apb_side -min 0 $apb_in
set_output_delay {*}$apb_side -max 4500 $apb_out
set_output_delay {*}$apb_side -min 0 $apb_out

# resets
# rst_n and presetn are asynchronous and reach only the first stage of their
# two-flop synchronizers. Each gets an arrival at the start of its own domain's
# cycle so that its path is timed at all.
set_input_delay {*}$core_side -max 0 [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]
set_input_delay {*}$apb_side -max 0 [get_ports presetn]
set_input_delay {*}$apb_side -min 0 [get_ports presetn]
# the reset edge may fall anywhere in the cycle, so only the wire to the first
# stage is bounded, and the synchronizer takes the place of a hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk and pclk are asynchronous; the APB request and acknowledge cross through
# two-flop synchronizers, the address and write data are held while the request
# is high, and the read answer, which has no reset, from the acknowledge to the
# end of the next transfer, so a bound of one core cycle is enough
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
