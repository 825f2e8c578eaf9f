name,figure,value
prf_part,bench_load_cycles,1024
prf_part,bench_pass_cycles,1546
prf_part,bench_virus_from_ns,172935
prf_part,bench_virus_to_ns,506809
prf_part,bench_wmap_latency_cycles,2
prf_part,cell_area_um2,862145
prf_part,core_area_um2,1.90266e+06
prf_part,die_area_um2,1.94552e+06
prf_part,excepted_endpoints,8
prf_part,exceptions,5
prf_part,hold_slack_ns,0.003774
prf_part,max_delays_ns,29.1665
prf_part,period_ns,8.333
prf_part,power_mw,43.8208
prf_part,setup_slack_ns,0.052685
prf_part,synth_cells,53945
prf_part,timed_endpoints,15605
prf_part,wire_length_um,2.36288e+06
prf_top,bench_load_cycles,1024
prf_top,bench_pass_cycles,1546
prf_top,bench_virus_from_ns,172935
prf_top,bench_virus_to_ns,506809
prf_top,bench_wmap_latency_cycles,2
prf_top,cell_area_um2,953924
prf_top,core_area_um2,1.08281e+07
prf_top,die_area_um2,1.08561e+07
prf_top,excepted_endpoints,722
prf_top,exceptions,9
prf_top,hold_slack_ns,0.057035
prf_top,max_delays_ns,87.4995
prf_top,period_ns,8.333
prf_top,power_mw,238.728
prf_top,setup_slack_ns,-0.029328
prf_top,synth_cells,29711
prf_top,timed_endpoints,37196
prf_top,wire_length_um,4.05219e+06
