name,figure,value
bichir_dfe,bench_power_from_ns,2300.5
bichir_dfe,bench_power_to_ns,4260.5
bichir_dfe,bench_symbols_per_lane_cycle,1
bichir_dfe,cell_area_um2,14477.7
bichir_dfe,core_area_um2,33428.1
bichir_dfe,die_area_um2,35021.8
bichir_dfe,excepted_endpoints,718
bichir_dfe,exceptions,16
bichir_dfe,hold_slack_ns,0.00415
bichir_dfe,max_delays_ns,11
bichir_dfe,period_ns,1
bichir_dfe,power_mw,81.8531
bichir_dfe,setup_slack_ns,0.002559
bichir_dfe,synth_cells,103700
bichir_dfe,timed_endpoints,35776
bichir_dfe,wire_length_um,783066
