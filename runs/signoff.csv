name,figure,value
bichir_dfe,bench_power_from_ns,2300.5
bichir_dfe,bench_power_to_ns,4260.5
bichir_dfe,bench_symbols_per_lane_cycle,1
bichir_dfe,cell_area_um2,16635.6
bichir_dfe,core_area_um2,33428.1
bichir_dfe,die_area_um2,35025.8
bichir_dfe,excepted_endpoints,714
bichir_dfe,exceptions,16
bichir_dfe,hold_slack_ns,0.005005
bichir_dfe,max_delays_ns,11
bichir_dfe,period_ns,1
bichir_dfe,power_mw,90.3303
bichir_dfe,setup_slack_ns,-0.042214
bichir_dfe,synth_cells,116995
bichir_dfe,timed_endpoints,34096
bichir_dfe,wire_length_um,815309
