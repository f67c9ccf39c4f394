source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
}

# clock
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]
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
# the lane's timing views are written with port_drivers 0, because a driving cell
# on the ports would be counted into every arc of the view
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

# lane ports: 600 ps of each cycle lie outside the lane
set core_side [at_mean_arrival clk]
set_input_delay {*}$core_side -max 600 [all_inputs -no_clocks]
set_input_delay {*}$core_side -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_side -max 600 [all_outputs]
set_output_delay {*}$core_side -min 0 [all_outputs]
