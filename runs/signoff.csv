name,figure,value
moira_sve,bench_cycles,1.61133e+06
moira_sve,bench_cycles_per_frame,16736
moira_sve,cell_area_um2,12801
moira_sve,core_area_um2,45271.4
moira_sve,die_area_um2,47626.6
moira_sve,excepted_endpoints,326
moira_sve,exceptions,15
moira_sve,hold_slack_ns,0.005109
moira_sve,live_calls,672.204
moira_sve,max_delays_ns,5.889
moira_sve,period_ns,0.889
moira_sve,power_mw,87.2258
moira_sve,setup_slack_ns,0.01232
moira_sve,synth_cells,80744
moira_sve,timed_endpoints,55414
moira_sve,wire_length_um,604385
