name,figure,value
surcoat_tdi,bench_first_line_from_ns,209686
surcoat_tdi,bench_first_line_to_ns,230314
surcoat_tdi,bench_latency_max,7
surcoat_tdi,bench_line_cycles,2166
surcoat_tdi,bench_mbist_end_ns,252247
surcoat_tdi,bench_mbist_start_ns,60126
surcoat_tdi,bench_steady_from_ns,209685
surcoat_tdi,bench_steady_to_ns,390060
surcoat_tdi,cell_area_um2,504311
surcoat_tdi,core_area_um2,1.49769e+07
surcoat_tdi,die_area_um2,1.52589e+07
surcoat_tdi,excepted_endpoints,2302
surcoat_tdi,exceptions,17
surcoat_tdi,hold_slack_ns,0.110894
surcoat_tdi,max_delays_ns,49.523
surcoat_tdi,period_ns,9.523
surcoat_tdi,power_mw,263.138
surcoat_tdi,setup_slack_ns,0.23489
surcoat_tdi,synth_cells,16901
surcoat_tdi,timed_endpoints,41316
surcoat_tdi,wire_length_um,3.32652e+06
tdi_slice,bench_first_line_from_ns,209686
tdi_slice,bench_first_line_to_ns,230314
tdi_slice,bench_latency_max,7
tdi_slice,bench_line_cycles,2166
tdi_slice,bench_mbist_end_ns,252247
tdi_slice,bench_mbist_start_ns,60126
tdi_slice,bench_steady_from_ns,209685
tdi_slice,bench_steady_to_ns,390060
tdi_slice,cell_area_um2,392961
tdi_slice,core_area_um2,2.50111e+06
tdi_slice,die_area_um2,2.54756e+06
tdi_slice,excepted_endpoints,0
tdi_slice,exceptions,6
tdi_slice,hold_slack_ns,0.077145
tdi_slice,period_ns,9.523
tdi_slice,power_mw,55.8772
tdi_slice,setup_slack_ns,0.708241
tdi_slice,synth_cells,10769
tdi_slice,timed_endpoints,36164
tdi_slice,wire_length_um,1.71505e+06
