name,figure,value
tme,bench_decision_cycles,4
tme,bench_headers_per_cycle,1
tme,bench_payload_gbps,230.42
tme,cell_area_um2,12840.8
tme,core_area_um2,30472
tme,die_area_um2,32040.1
tme,excepted_endpoints,2116
tme,exceptions,22
tme,hold_slack_ns,0.012106
tme,max_delays_ns,1.111
tme,period_ns,1.111
tme,power_mw,82.9855
tme,setup_slack_ns,0.039687
tme,synth_cells,60164
tme,timed_endpoints,81534
tme,wire_length_um,641993
