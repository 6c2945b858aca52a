name,figure,value
geranium_jd,bench_busy_end_ns,1.96141e+06
geranium_jd,bench_busy_start_ns,14586
geranium_jd,bench_idle_end_ns,1.98408e+06
geranium_jd,bench_idle_start_ns,1.96308e+06
geranium_jd,bench_slot_cycles,71628
geranium_jd,cell_area_um2,1.85575e+06
geranium_jd,core_area_um2,8.53971e+06
geranium_jd,die_area_um2,8.66945e+06
geranium_jd,excepted_endpoints,4900
geranium_jd,exceptions,11
geranium_jd,hold_slack_ns,0.073648
geranium_jd,max_delays_ns,68.333
geranium_jd,period_ns,8.333
geranium_jd,power_mw,101.66
geranium_jd,setup_slack_ns,0.04734
geranium_jd,synth_cells,193452
geranium_jd,timed_endpoints,55356
geranium_jd,wire_length_um,9.32741e+06
geranium_jd_narrow,bench_busy_end_ns,1.96141e+06
geranium_jd_narrow,bench_busy_start_ns,14586
geranium_jd_narrow,bench_idle_end_ns,1.98408e+06
geranium_jd_narrow,bench_idle_start_ns,1.96308e+06
geranium_jd_narrow,bench_slot_cycles,71628
geranium_jd_narrow,cell_area_um2,1.85374e+06
geranium_jd_narrow,core_area_um2,7.65815e+06
geranium_jd_narrow,die_area_um2,7.77951e+06
geranium_jd_narrow,excepted_endpoints,4902
geranium_jd_narrow,exceptions,11
geranium_jd_narrow,hold_slack_ns,0.062386
geranium_jd_narrow,max_delays_ns,68.333
geranium_jd_narrow,period_ns,8.333
geranium_jd_narrow,power_mw,101.495
geranium_jd_narrow,setup_slack_ns,0.008404
geranium_jd_narrow,synth_cells,193452
geranium_jd_narrow,timed_endpoints,55357
geranium_jd_narrow,wire_length_um,9.08e+06
