name,figure,value
butare_ps,bench_cycles,55482
butare_ps,bench_load_end_ns,461207
butare_ps,bench_load_start_ns,73187
butare_ps,bench_partials_per_kcycle,2000
butare_ps,cell_area_um2,1.12009e+06
butare_ps,core_area_um2,4.69236e+06
butare_ps,die_area_um2,4.85992e+06
butare_ps,excepted_endpoints,3368
butare_ps,exceptions,15
butare_ps,hold_slack_ns,0.047912
butare_ps,max_delays_ns,8.68
butare_ps,period_ns,8.68
butare_ps,power_mw,99.5017
butare_ps,setup_slack_ns,0.137113
butare_ps,synth_cells,46394
butare_ps,timed_endpoints,89819
butare_ps,wire_length_um,3.34336e+06
butare_ps_eco1,bench_cycles,55482
butare_ps_eco1,bench_load_end_ns,461207
butare_ps_eco1,bench_load_start_ns,73187
butare_ps_eco1,bench_partials_per_kcycle,2000
butare_ps_eco1,cell_area_um2,1.12017e+06
butare_ps_eco1,core_area_um2,4.69236e+06
butare_ps_eco1,die_area_um2,4.85992e+06
butare_ps_eco1,excepted_endpoints,3368
butare_ps_eco1,exceptions,15
butare_ps_eco1,hold_slack_ns,0.047721
butare_ps_eco1,max_delays_ns,8.68
butare_ps_eco1,period_ns,8.68
butare_ps_eco1,power_mw,99.5017
butare_ps_eco1,setup_slack_ns,0.137136
butare_ps_eco1,synth_cells,46385
butare_ps_eco1,timed_endpoints,89819
butare_ps_eco1,wire_length_um,3.34383e+06
butare_ps_eco2,bench_cycles,55482
butare_ps_eco2,bench_load_end_ns,461207
butare_ps_eco2,bench_load_start_ns,73187
butare_ps_eco2,bench_partials_per_kcycle,2000
butare_ps_eco2,cell_area_um2,1.12017e+06
butare_ps_eco2,core_area_um2,4.69236e+06
butare_ps_eco2,die_area_um2,4.85992e+06
butare_ps_eco2,excepted_endpoints,3364
butare_ps_eco2,exceptions,15
butare_ps_eco2,hold_slack_ns,0.047525
butare_ps_eco2,max_delays_ns,8.68
butare_ps_eco2,period_ns,8.68
butare_ps_eco2,power_mw,99.5026
butare_ps_eco2,setup_slack_ns,0.137113
butare_ps_eco2,synth_cells,46464
butare_ps_eco2,timed_endpoints,89989
butare_ps_eco2,wire_length_um,3.34391e+06
butare_ps_eco3,bench_cycles,55482
butare_ps_eco3,bench_load_end_ns,461207
butare_ps_eco3,bench_load_start_ns,73187
butare_ps_eco3,bench_partials_per_kcycle,2000
butare_ps_eco3,cell_area_um2,1.12018e+06
butare_ps_eco3,core_area_um2,4.69236e+06
butare_ps_eco3,die_area_um2,4.85992e+06
butare_ps_eco3,excepted_endpoints,3360
butare_ps_eco3,exceptions,15
butare_ps_eco3,hold_slack_ns,0.047324
butare_ps_eco3,max_delays_ns,8.68
butare_ps_eco3,period_ns,8.68
butare_ps_eco3,power_mw,99.5022
butare_ps_eco3,setup_slack_ns,0.137136
butare_ps_eco3,synth_cells,46342
butare_ps_eco3,timed_endpoints,89985
butare_ps_eco3,wire_length_um,3.34399e+06
butare_ps_eco4,bench_cycles,55482
butare_ps_eco4,bench_load_end_ns,461207
butare_ps_eco4,bench_load_start_ns,73187
butare_ps_eco4,bench_partials_per_kcycle,2000
butare_ps_eco4,cell_area_um2,1.12124e+06
butare_ps_eco4,core_area_um2,4.69236e+06
butare_ps_eco4,die_area_um2,4.85992e+06
butare_ps_eco4,excepted_endpoints,3360
butare_ps_eco4,exceptions,15
butare_ps_eco4,hold_slack_ns,0.047733
butare_ps_eco4,max_delays_ns,8.68
butare_ps_eco4,period_ns,8.68
butare_ps_eco4,power_mw,99.5019
butare_ps_eco4,setup_slack_ns,0.137118
butare_ps_eco4,synth_cells,46349
butare_ps_eco4,timed_endpoints,90089
butare_ps_eco4,wire_length_um,3.34545e+06
