name,figure,value
dlbp_lane,bench_cycles,28523
dlbp_lane,bench_peak_bits_per_cycle,256
dlbp_lane,cell_area_um2,7533.28
dlbp_lane,core_area_um2,22003.5
dlbp_lane,die_area_um2,22649.8
dlbp_lane,excepted_endpoints,0
dlbp_lane,exceptions,2
dlbp_lane,hold_slack_ns,0.00913
dlbp_lane,period_ns,1
dlbp_lane,power_mw,89.486
dlbp_lane,setup_slack_ns,0.056936
dlbp_lane,synth_cells,31589
dlbp_lane,timed_endpoints,47010
dlbp_lane,wire_length_um,352357
dlbp_top,bench_cycles,28523
dlbp_top,bench_peak_bits_per_cycle,256
dlbp_top,cell_area_um2,11419.6
dlbp_top,core_area_um2,155633
dlbp_top,die_area_um2,157595
dlbp_top,excepted_endpoints,324
dlbp_top,exceptions,8
dlbp_top,hold_slack_ns,0.007131
dlbp_top,max_delays_ns,1
dlbp_top,period_ns,1
dlbp_top,power_mw,437.548
dlbp_top,setup_slack_ns,0.016621
dlbp_top,synth_cells,38517
dlbp_top,timed_endpoints,67476
dlbp_top,wire_length_um,1.4842e+06
dlbp_top-b,bench_cycles,28523
dlbp_top-b,bench_peak_bits_per_cycle,256
dlbp_top-b,cell_area_um2,12120.8
dlbp_top-b,core_area_um2,146146
dlbp_top-b,die_area_um2,148077
dlbp_top-b,excepted_endpoints,324
dlbp_top-b,exceptions,8
dlbp_top-b,hold_slack_ns,0.012903
dlbp_top-b,max_delays_ns,1
dlbp_top-b,period_ns,1
dlbp_top-b,power_mw,443.189
dlbp_top-b,setup_slack_ns,0.014492
dlbp_top-b,synth_cells,38517
dlbp_top-b,timed_endpoints,67640
dlbp_top-b,wire_length_um,1.63516e+06
