name,figure,value
trv_tile,bench_cycles,9834
trv_tile,bench_idle_end_ns,8581.07
trv_tile,bench_idle_start_ns,6270.32
trv_tile,bench_load_end_ns,5382.82
trv_tile,bench_load_start_ns,3313.75
trv_tile,bench_visits_per_cycle,0.9878
trv_tile,cell_area_um2,8965.01
trv_tile,core_area_um2,27820.7
trv_tile,die_area_um2,29296.2
trv_tile,excepted_endpoints,416
trv_tile,exceptions,18
trv_tile,hold_slack_ns,0.006169
trv_tile,max_delays_ns,13.389
trv_tile,period_ns,0.889
trv_tile,power_mw,75.5815
trv_tile,setup_slack_ns,0.008628
trv_tile,synth_cells,56583
trv_tile,timed_endpoints,49112
trv_tile,wire_length_um,459506
trv_tile_eco1,bench_cycles,9834
trv_tile_eco1,bench_idle_end_ns,8581.07
trv_tile_eco1,bench_idle_start_ns,6270.32
trv_tile_eco1,bench_load_end_ns,5382.82
trv_tile_eco1,bench_load_start_ns,3313.75
trv_tile_eco1,bench_visits_per_cycle,0.9878
trv_tile_eco1,cell_area_um2,9166.9
trv_tile_eco1,core_area_um2,27820.7
trv_tile_eco1,die_area_um2,29296.2
trv_tile_eco1,excepted_endpoints,416
trv_tile_eco1,exceptions,18
trv_tile_eco1,hold_slack_ns,0.003367
trv_tile_eco1,max_delays_ns,13.389
trv_tile_eco1,period_ns,0.889
trv_tile_eco1,power_mw,78.2299
trv_tile_eco1,setup_slack_ns,0.01106
trv_tile_eco1,synth_cells,56583
trv_tile_eco1,timed_endpoints,49112
trv_tile_eco1,wire_length_um,463785
