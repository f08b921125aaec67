name,figure,value
nordend_sr,bench_line_cycles,3888
nordend_sr,cell_area_um2,8433.61
nordend_sr,core_area_um2,27445.9
nordend_sr,die_area_um2,28909
nordend_sr,excepted_endpoints,0
nordend_sr,exceptions,2
nordend_sr,hold_slack_ns,0.002048
nordend_sr,period_ns,0.941176
nordend_sr,power_mw,75.772
nordend_sr,setup_slack_ns,0.01039
nordend_sr,synth_cells,47517
nordend_sr,timed_endpoints,34778
nordend_sr,wire_length_um,264472
