name,figure,value
pnc,bench_idle_end_ns,184268
pnc,bench_idle_start_ns,164268
pnc,bench_load_end_ns,162121
pnc,bench_load_start_ns,2696.8
pnc,bench_samples_per_cycle,4
pnc,cell_area_um2,1.7573e+06
pnc,core_area_um2,1.00457e+07
pnc,die_area_um2,1.018e+07
pnc,excepted_endpoints,5432
pnc,exceptions,25
pnc,hold_slack_ns,0.051527
pnc,max_delays_ns,29
pnc,period_ns,9.091
pnc,power_mw,447.584
pnc,setup_slack_ns,0.253992
pnc,synth_cells,103175
pnc,timed_endpoints,246348
pnc,wire_length_um,8.53963e+06
