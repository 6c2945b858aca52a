name,figure,value
geranium_jd,bench_busy_end_ns,1.96141e+06
geranium_jd,bench_busy_start_ns,14586
geranium_jd,bench_idle_end_ns,1.98408e+06
geranium_jd,bench_idle_start_ns,1.96308e+06
geranium_jd,bench_slot_cycles,71628
geranium_jd,cell_area_um2,1.84718e+06
geranium_jd,core_area_um2,8.21445e+06
geranium_jd,die_area_um2,8.3417e+06
geranium_jd,excepted_endpoints,4884
geranium_jd,exceptions,11
geranium_jd,hold_slack_ns,-0.100325
geranium_jd,max_delays_ns,68.333
geranium_jd,period_ns,8.333
geranium_jd,power_mw,96.0311
geranium_jd,setup_slack_ns,-1.83116
geranium_jd,synth_cells,194172
geranium_jd,timed_endpoints,55268
geranium_jd,wire_length_um,9.10249e+06
