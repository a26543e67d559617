name,figure,value
pnc,bench_idle_end_ns,184268
pnc,bench_idle_start_ns,164268
pnc,bench_load_end_ns,162121
pnc,bench_load_start_ns,2696.8
pnc,bench_samples_per_cycle,4
pnc,cell_area_um2,1.6477e+06
pnc,core_area_um2,9.75272e+06
pnc,die_area_um2,9.88488e+06
pnc,excepted_endpoints,5450
pnc,exceptions,25
pnc,hold_slack_ns,0.06015
pnc,max_delays_ns,29
pnc,period_ns,9.091
pnc,power_mw,335.78
pnc,setup_slack_ns,0.26838
pnc,synth_cells,107525
pnc,timed_endpoints,197341
pnc,wire_length_um,8.2205e+06
pnc14,bench_idle_end_ns,184268
pnc14,bench_idle_start_ns,164268
pnc14,bench_load_end_ns,162121
pnc14,bench_load_start_ns,2696.8
pnc14,bench_samples_per_cycle,4
pnc14,cell_area_um2,1.71942e+06
pnc14,core_area_um2,9.77702e+06
pnc14,die_area_um2,9.90936e+06
pnc14,excepted_endpoints,5712
pnc14,exceptions,25
pnc14,hold_slack_ns,0.066676
pnc14,max_delays_ns,29
pnc14,period_ns,9.091
pnc14,power_mw,351.248
pnc14,setup_slack_ns,0.105613
pnc14,synth_cells,109712
pnc14,timed_endpoints,200721
pnc14,wire_length_um,8.35824e+06
pnc_eco,bench_idle_end_ns,184268
pnc_eco,bench_idle_start_ns,164268
pnc_eco,bench_load_end_ns,162121
pnc_eco,bench_load_start_ns,2696.8
pnc_eco,bench_samples_per_cycle,4
pnc_eco,cell_area_um2,1.65285e+06
pnc_eco,core_area_um2,9.75272e+06
pnc_eco,die_area_um2,9.88488e+06
pnc_eco,excepted_endpoints,5474
pnc_eco,exceptions,25
pnc_eco,hold_slack_ns,0.053159
pnc_eco,max_delays_ns,29
pnc_eco,period_ns,9.091
pnc_eco,power_mw,336.927
pnc_eco,setup_slack_ns,0.075887
pnc_eco,synth_cells,107227
pnc_eco,timed_endpoints,197725
pnc_eco,wire_length_um,8.29953e+06
