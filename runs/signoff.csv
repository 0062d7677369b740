name,figure,value
tme,bench_decision_cycles,4
tme,bench_headers_per_cycle,1
tme,bench_payload_gbps,230.42
tme,cell_area_um2,12428.5
tme,core_area_um2,30554.1
tme,die_area_um2,32124.8
tme,excepted_endpoints,2116
tme,exceptions,22
tme,hold_slack_ns,0.014096
tme,max_delays_ns,1.111
tme,period_ns,1.111
tme,power_mw,83.1781
tme,setup_slack_ns,0.049264
tme,synth_cells,60808
tme,timed_endpoints,81640
tme,wire_length_um,641052
