name,figure,value
kivu_doa,bench_detection_cycles,10074
kivu_doa,bench_feedthrough_cycles,2
kivu_doa,bench_lanes,2
kivu_doa,bench_newton_cycles,86
kivu_doa,cell_area_um2,16397.1
kivu_doa,core_area_um2,29374.2
kivu_doa,die_area_um2,30918
kivu_doa,excepted_endpoints,314
kivu_doa,exceptions,12
kivu_doa,hold_slack_ns,0.010516
kivu_doa,max_delays_ns,13.9611
kivu_doa,newton_overhead_cycles,22
kivu_doa,period_ns,0.694444
kivu_doa,power_mw,76.6199
kivu_doa,setup_slack_ns,0.020012
kivu_doa,synth_cells,104987
kivu_doa,timed_endpoints,65104
kivu_doa,wire_length_um,583653
