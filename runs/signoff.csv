name,figure,value
kivu_doa,bench_detection_cycles,10074
kivu_doa,bench_feedthrough_cycles,2
kivu_doa,bench_lanes,2
kivu_doa,bench_newton_cycles,86
kivu_doa,cell_area_um2,16297.1
kivu_doa,core_area_um2,29374.2
kivu_doa,die_area_um2,30918
kivu_doa,excepted_endpoints,314
kivu_doa,exceptions,12
kivu_doa,hold_slack_ns,0.011
kivu_doa,max_delays_ns,13.9611
kivu_doa,newton_overhead_cycles,22
kivu_doa,period_ns,0.694444
kivu_doa,power_mw,60.6606
kivu_doa,setup_slack_ns,0.02125
kivu_doa,synth_cells,101675
kivu_doa,timed_endpoints,65218
kivu_doa,wire_length_um,588123
kivu_doa-eco,bench_detection_cycles,10074
kivu_doa-eco,bench_feedthrough_cycles,2
kivu_doa-eco,bench_lanes,2
kivu_doa-eco,bench_newton_cycles,86
kivu_doa-eco,cell_area_um2,16400.1
kivu_doa-eco,core_area_um2,29374.2
kivu_doa-eco,die_area_um2,30918
kivu_doa-eco,excepted_endpoints,314
kivu_doa-eco,exceptions,12
kivu_doa-eco,hold_slack_ns,0.011047
kivu_doa-eco,max_delays_ns,13.9611
kivu_doa-eco,newton_overhead_cycles,22
kivu_doa-eco,period_ns,0.694444
kivu_doa-eco,power_mw,60.3747
kivu_doa-eco,setup_slack_ns,0.021352
kivu_doa-eco,synth_cells,101675
kivu_doa-eco,timed_endpoints,65218
kivu_doa-eco,wire_length_um,588731
