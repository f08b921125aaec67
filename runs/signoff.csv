name,figure,value
nordend_sr,bench_line_cycles,3888
nordend_sr,cell_area_um2,7427.17
nordend_sr,core_area_um2,28236.2
nordend_sr,die_area_um2,29719.9
nordend_sr,excepted_endpoints,0
nordend_sr,exceptions,1
nordend_sr,hold_slack_ns,0.005435
nordend_sr,period_ns,0.941176
nordend_sr,power_mw,74.6338
nordend_sr,setup_slack_ns,0.011402
nordend_sr,synth_cells,38854
nordend_sr,timed_endpoints,42989
nordend_sr,wire_length_um,271691
