name,figure,value
surcoat_tdi,bench_first_line_from_ns,192143
surcoat_tdi,bench_first_line_to_ns,210978
surcoat_tdi,bench_latency_max,7
surcoat_tdi,bench_line_cycles,2166
surcoat_tdi,bench_mbist_end_ns,235209
surcoat_tdi,bench_mbist_start_ns,60046
surcoat_tdi,bench_steady_from_ns,192142
surcoat_tdi,bench_steady_to_ns,356836
surcoat_tdi,cell_area_um2,554459
surcoat_tdi,core_area_um2,1.49769e+07
surcoat_tdi,die_area_um2,1.52589e+07
surcoat_tdi,excepted_endpoints,2324
surcoat_tdi,exceptions,17
surcoat_tdi,hold_slack_ns,0.063055
surcoat_tdi,max_delays_ns,48.695
surcoat_tdi,period_ns,8.695
surcoat_tdi,power_mw,291.814
surcoat_tdi,setup_slack_ns,0.172674
surcoat_tdi,synth_cells,17630
surcoat_tdi,timed_endpoints,44214
surcoat_tdi,wire_length_um,3.37051e+06
tdi_slice,bench_first_line_from_ns,192143
tdi_slice,bench_first_line_to_ns,210978
tdi_slice,bench_latency_max,7
tdi_slice,bench_line_cycles,2166
tdi_slice,bench_mbist_end_ns,235209
tdi_slice,bench_mbist_start_ns,60046
tdi_slice,bench_steady_from_ns,192142
tdi_slice,bench_steady_to_ns,356836
tdi_slice,cell_area_um2,404974
tdi_slice,core_area_um2,2.50111e+06
tdi_slice,die_area_um2,2.54756e+06
tdi_slice,excepted_endpoints,0
tdi_slice,exceptions,6
tdi_slice,hold_slack_ns,0.05327
tdi_slice,period_ns,8.695
tdi_slice,power_mw,61.7217
tdi_slice,setup_slack_ns,0.050204
tdi_slice,synth_cells,10757
tdi_slice,timed_endpoints,36176
tdi_slice,wire_length_um,1.72428e+06
