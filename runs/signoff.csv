name,figure,value
huila_sre,bench_event_to_put_cycles,7
huila_sre,bench_events_per_cycle,4
huila_sre,bench_mbist_cycles,5128
huila_sre,bench_puts_per_cycle,4
huila_sre,bench_restart_cycles,128
huila_sre,bench_window_begin_ns,12303
huila_sre,bench_window_end_ns,14873
huila_sre,cell_area_um2,11213.7
huila_sre,core_area_um2,37791.4
huila_sre,die_area_um2,38635.8
huila_sre,die_squareness_um,0
huila_sre,excepted_endpoints,0
huila_sre,exceptions,4
huila_sre,hold_slack_ns,0.000123
huila_sre,period_ns,1.25
huila_sre,power_mw,102.128
huila_sre,setup_slack_ns,0.003248
huila_sre,synth_cells,72742
huila_sre,timed_endpoints,100901
huila_sre,wire_length_um,613603
huila_sre_eco,bench_event_to_put_cycles,7
huila_sre_eco,bench_events_per_cycle,4
huila_sre_eco,bench_mbist_cycles,5128
huila_sre_eco,bench_puts_per_cycle,4
huila_sre_eco,bench_restart_cycles,128
huila_sre_eco,bench_window_begin_ns,12303
huila_sre_eco,bench_window_end_ns,14873
huila_sre_eco,cell_area_um2,11230.2
huila_sre_eco,core_area_um2,37791.4
huila_sre_eco,die_area_um2,38635.8
huila_sre_eco,die_squareness_um,0
huila_sre_eco,excepted_endpoints,0
huila_sre_eco,exceptions,4
huila_sre_eco,hold_slack_ns,7.8e-05
huila_sre_eco,period_ns,1.25
huila_sre_eco,power_mw,102.137
huila_sre_eco,setup_slack_ns,0.002386
huila_sre_eco,synth_cells,72824
huila_sre_eco,timed_endpoints,100901
huila_sre_eco,wire_length_um,620488
