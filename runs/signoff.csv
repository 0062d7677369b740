name,figure,value
tme,bench_decision_cycles,4
tme,bench_headers_per_cycle,1
tme,bench_payload_gbps,230.42
tme,cell_area_um2,13781
tme,core_area_um2,33549.3
tme,die_area_um2,35194.6
tme,excepted_endpoints,2116
tme,exceptions,22
tme,hold_slack_ns,0.011853
tme,max_delays_ns,1.111
tme,period_ns,1.111
tme,power_mw,90.3259
tme,setup_slack_ns,0.02158
tme,synth_cells,66249
tme,timed_endpoints,86342
tme,wire_length_um,673948
