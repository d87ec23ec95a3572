name,figure,value
leiria_ec,bench_cycles,128061
leiria_ec,bench_idle_end_ns,134912
leiria_ec,bench_idle_start_ns,130892
leiria_ec,bench_msymbols_per_s,1990.05
leiria_ec,cell_area_um2,4001.03
leiria_ec,core_area_um2,28315.2
leiria_ec,die_area_um2,74614.3
leiria_ec,excepted_endpoints,2334
leiria_ec,exceptions,18
leiria_ec,hold_slack_ns,0.002718
leiria_ec,max_delays_ns,5.005
leiria_ec,period_ns,1.005
leiria_ec,power_mw,197.99
leiria_ec,setup_slack_ns,0.070496
leiria_ec,synth_cells,15629
leiria_ec,timed_endpoints,29381
leiria_ec,wire_length_um,560075
leiria_ec_1100,bench_cycles,140568
leiria_ec_1100,bench_idle_end_ns,133499
leiria_ec_1100,bench_idle_start_ns,129863
leiria_ec_1100,bench_msymbols_per_s,2200.22
leiria_ec_1100,cell_area_um2,4001.03
leiria_ec_1100,core_area_um2,28315.2
leiria_ec_1100,die_area_um2,74614.3
leiria_ec_1100,excepted_endpoints,2334
leiria_ec_1100,exceptions,18
leiria_ec_1100,hold_slack_ns,0.002718
leiria_ec_1100,max_delays_ns,5.914
leiria_ec_1100,period_ns,0.909
leiria_ec_1100,power_mw,218.584
leiria_ec_1100,setup_slack_ns,0.021496
leiria_ec_1100,synth_cells,15629
leiria_ec_1100,timed_endpoints,29381
leiria_ec_1100,wire_length_um,560075
leiria_ec_eco,bench_cycles,128061
leiria_ec_eco,bench_idle_end_ns,134912
leiria_ec_eco,bench_idle_start_ns,130892
leiria_ec_eco,bench_msymbols_per_s,1990.05
leiria_ec_eco,cell_area_um2,4001.03
leiria_ec_eco,core_area_um2,28315.2
leiria_ec_eco,die_area_um2,74614.3
leiria_ec_eco,excepted_endpoints,2338
leiria_ec_eco,exceptions,18
leiria_ec_eco,hold_slack_ns,0.002718
leiria_ec_eco,max_delays_ns,5.005
leiria_ec_eco,period_ns,1.005
leiria_ec_eco,power_mw,198.008
leiria_ec_eco,setup_slack_ns,0.069494
leiria_ec_eco,synth_cells,23611
leiria_ec_eco,timed_endpoints,29393
leiria_ec_eco,wire_length_um,560634
leiria_ec_eco_1100,bench_cycles,140568
leiria_ec_eco_1100,bench_idle_end_ns,133499
leiria_ec_eco_1100,bench_idle_start_ns,129863
leiria_ec_eco_1100,bench_msymbols_per_s,2200.22
leiria_ec_eco_1100,cell_area_um2,4001.03
leiria_ec_eco_1100,core_area_um2,28315.2
leiria_ec_eco_1100,die_area_um2,74614.3
leiria_ec_eco_1100,excepted_endpoints,2338
leiria_ec_eco_1100,exceptions,18
leiria_ec_eco_1100,hold_slack_ns,0.002718
leiria_ec_eco_1100,max_delays_ns,5.914
leiria_ec_eco_1100,period_ns,0.909
leiria_ec_eco_1100,power_mw,218.604
leiria_ec_eco_1100,setup_slack_ns,0.020494
leiria_ec_eco_1100,synth_cells,23611
leiria_ec_eco_1100,timed_endpoints,29393
leiria_ec_eco_1100,wire_length_um,560634
tile_engine,bench_cycles,5092
tile_engine,bench_idle_end_ns,5945.08
tile_engine,bench_idle_start_ns,1925.08
tile_engine,bench_msymbols_per_s,497.51
tile_engine,cell_area_um2,2278.3
tile_engine,core_area_um2,10631.3
tile_engine,die_area_um2,11082.6
tile_engine,excepted_endpoints,0
tile_engine,exceptions,2
tile_engine,hold_slack_ns,0.00193
tile_engine,period_ns,1.005
tile_engine,power_mw,37.4398
tile_engine,setup_slack_ns,0.120152
tile_engine,synth_cells,10631
tile_engine,timed_endpoints,14770
tile_engine,wire_length_um,199874
tile_engine_1100,bench_cycles,5092
tile_engine_1100,bench_idle_end_ns,5377.19
tile_engine_1100,bench_idle_start_ns,1741.19
tile_engine_1100,bench_msymbols_per_s,550.06
tile_engine_1100,cell_area_um2,2278.3
tile_engine_1100,core_area_um2,10631.3
tile_engine_1100,die_area_um2,11082.6
tile_engine_1100,excepted_endpoints,0
tile_engine_1100,exceptions,2
tile_engine_1100,hold_slack_ns,0.00193
tile_engine_1100,period_ns,0.909
tile_engine_1100,power_mw,41.3454
tile_engine_1100,setup_slack_ns,0.031799
tile_engine_1100,synth_cells,10631
tile_engine_1100,timed_endpoints,14770
tile_engine_1100,wire_length_um,199874
tile_engine_eco,bench_cycles,5092
tile_engine_eco,bench_idle_end_ns,5945.08
tile_engine_eco,bench_idle_start_ns,1925.08
tile_engine_eco,bench_msymbols_per_s,497.51
tile_engine_eco,cell_area_um2,2278.3
tile_engine_eco,core_area_um2,10631.3
tile_engine_eco,die_area_um2,11082.6
tile_engine_eco,excepted_endpoints,0
tile_engine_eco,exceptions,2
tile_engine_eco,hold_slack_ns,0.001827
tile_engine_eco,period_ns,1.005
tile_engine_eco,power_mw,37.4433
tile_engine_eco,setup_slack_ns,0.121168
tile_engine_eco,synth_cells,13982
tile_engine_eco,timed_endpoints,14772
tile_engine_eco,wire_length_um,200009
tile_engine_eco_1100,bench_cycles,5092
tile_engine_eco_1100,bench_idle_end_ns,5377.19
tile_engine_eco_1100,bench_idle_start_ns,1741.19
tile_engine_eco_1100,bench_msymbols_per_s,550.06
tile_engine_eco_1100,cell_area_um2,2278.3
tile_engine_eco_1100,core_area_um2,10631.3
tile_engine_eco_1100,die_area_um2,11082.6
tile_engine_eco_1100,excepted_endpoints,0
tile_engine_eco_1100,exceptions,2
tile_engine_eco_1100,hold_slack_ns,0.001827
tile_engine_eco_1100,period_ns,0.909
tile_engine_eco_1100,power_mw,41.3494
tile_engine_eco_1100,setup_slack_ns,0.031799
tile_engine_eco_1100,synth_cells,13982
tile_engine_eco_1100,timed_endpoints,14772
tile_engine_eco_1100,wire_length_um,200009
