name,figure,value
geranium_jd,bench_busy_end_ns,1.96141e+06
geranium_jd,bench_busy_start_ns,14586
geranium_jd,bench_idle_end_ns,1.98408e+06
geranium_jd,bench_idle_start_ns,1.96308e+06
geranium_jd,bench_slot_cycles,71628
geranium_jd,cell_area_um2,1.76165e+06
geranium_jd,clock_share_pct,24.9897
geranium_jd,core_area_um2,8.31727e+06
geranium_jd,die_area_um2,8.44531e+06
geranium_jd,excepted_endpoints,4896
geranium_jd,exceptions,11
geranium_jd,hold_slack_ns,0.068992
geranium_jd,max_delays_ns,68.333
geranium_jd,period_ns,8.333
geranium_jd,power_mw,80.519
geranium_jd,setup_slack_ns,0.051015
geranium_jd,synth_cells,193452
geranium_jd,timed_endpoints,55354
geranium_jd,wire_length_um,9.30979e+06
geranium_jd_narrow,bench_busy_end_ns,1.96141e+06
geranium_jd_narrow,bench_busy_start_ns,14586
geranium_jd_narrow,bench_idle_end_ns,1.98408e+06
geranium_jd_narrow,bench_idle_start_ns,1.96308e+06
geranium_jd_narrow,bench_slot_cycles,71628
geranium_jd_narrow,cell_area_um2,1.75064e+06
geranium_jd_narrow,clock_share_pct,24.8889
geranium_jd_narrow,core_area_um2,7.45141e+06
geranium_jd_narrow,die_area_um2,7.5711e+06
geranium_jd_narrow,excepted_endpoints,4896
geranium_jd_narrow,exceptions,11
geranium_jd_narrow,hold_slack_ns,0.080118
geranium_jd_narrow,max_delays_ns,68.333
geranium_jd_narrow,period_ns,8.333
geranium_jd_narrow,power_mw,79.8565
geranium_jd_narrow,setup_slack_ns,0.063311
geranium_jd_narrow,synth_cells,193452
geranium_jd_narrow,timed_endpoints,55354
geranium_jd_narrow,wire_length_um,8.9231e+06
