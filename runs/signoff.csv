name,figure,value
tme,bench_decision_cycles,4
tme,bench_headers_per_cycle,1
tme,bench_payload_gbps,230.42
tme,cell_area_um2,13811.6
tme,core_area_um2,33557.1
tme,die_area_um2,35202.7
tme,excepted_endpoints,2116
tme,exceptions,22
tme,hold_slack_ns,0.011358
tme,max_delays_ns,1.111
tme,period_ns,1.111
tme,power_mw,90.0418
tme,setup_slack_ns,0.039147
tme,synth_cells,65935
tme,timed_endpoints,86342
tme,wire_length_um,663111
