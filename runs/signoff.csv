name,figure,value
sdm_cluster,bench_access_rate_pct,200
sdm_cluster,bench_steady_end_ns,7073
sdm_cluster,bench_steady_start_ns,4322
sdm_cluster,cell_area_um2,4223.62
sdm_cluster,core_area_um2,169197
sdm_cluster,die_area_um2,170302
sdm_cluster,excepted_endpoints,11502
sdm_cluster,exceptions,7
sdm_cluster,hold_slack_ns,-0.008113
sdm_cluster,max_delays_ns,11.111
sdm_cluster,period_ns,1.111
sdm_cluster,power_mw,319.264
sdm_cluster,setup_slack_ns,-0.004205
sdm_cluster,synth_cells,15680
sdm_cluster,timed_endpoints,31943
sdm_cluster,wire_length_um,372538
sdm_tile,bench_access_rate_pct,200
sdm_tile,bench_cycles,9388
sdm_tile,bench_steady_end_ns,10150
sdm_tile,bench_steady_start_ns,3696
sdm_tile,cell_area_um2,3957.96
sdm_tile,core_area_um2,21250.4
sdm_tile,die_area_um2,22583.6
sdm_tile,excepted_endpoints,8
sdm_tile,exceptions,5
sdm_tile,hold_slack_ns,0.003286
sdm_tile,max_delays_ns,0.555
sdm_tile,period_ns,1.111
sdm_tile,power_mw,51.9933
sdm_tile,setup_slack_ns,0.01121
sdm_tile,synth_cells,20690
sdm_tile,timed_endpoints,23112
sdm_tile,wire_length_um,270466
