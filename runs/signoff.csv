name,figure,value
nordend_sr,bench_line_cycles,3888
nordend_sr,cell_area_um2,7745.95
nordend_sr,core_area_um2,28236.2
nordend_sr,die_area_um2,29719.9
nordend_sr,excepted_endpoints,0
nordend_sr,exceptions,1
nordend_sr,hold_slack_ns,0.005871
nordend_sr,period_ns,0.941176
nordend_sr,power_mw,74.8475
nordend_sr,setup_slack_ns,0.010089
nordend_sr,synth_cells,41179
nordend_sr,timed_endpoints,44704
nordend_sr,wire_length_um,278944
nordend_sr_c7,bench_line_cycles,3892
nordend_sr_c7,cell_area_um2,8915.04
nordend_sr_c7,core_area_um2,29915.8
nordend_sr_c7,die_area_um2,31442.4
nordend_sr_c7,excepted_endpoints,0
nordend_sr_c7,exceptions,1
nordend_sr_c7,hold_slack_ns,0.005388
nordend_sr_c7,period_ns,0.941176
nordend_sr_c7,power_mw,79.215
nordend_sr_c7,setup_slack_ns,0.030172
nordend_sr_c7,synth_cells,51867
nordend_sr_c7,timed_endpoints,50759
nordend_sr_c7,wire_length_um,333618
