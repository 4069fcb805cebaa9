name,figure,value
spgemm,bench_cycles,2326
spgemm,bench_products_per_kcycle,1000
spgemm,cell_area_um2,9474.48
spgemm,core_area_um2,41965.9
spgemm,die_area_um2,43772.8
spgemm,excepted_endpoints,620
spgemm,exceptions,13
spgemm,hold_slack_ns,0.004686
spgemm,max_delays_ns,1.25
spgemm,period_ns,1.25
spgemm,power_mw,114.209
spgemm,setup_slack_ns,0.006757
spgemm,synth_cells,52606
spgemm,timed_endpoints,75153
spgemm,wire_length_um,763548
spgemm_eco,bench_cycles,2326
spgemm_eco,bench_products_per_kcycle,1000
spgemm_eco,cell_area_um2,9476.13
spgemm_eco,core_area_um2,41965.9
spgemm_eco,die_area_um2,43772.8
spgemm_eco,excepted_endpoints,620
spgemm_eco,exceptions,13
spgemm_eco,hold_slack_ns,0.004249
spgemm_eco,max_delays_ns,1.25
spgemm_eco,period_ns,1.25
spgemm_eco,power_mw,114.232
spgemm_eco,setup_slack_ns,0.009581
spgemm_eco,synth_cells,52606
spgemm_eco,timed_endpoints,75153
spgemm_eco,wire_length_um,767152
