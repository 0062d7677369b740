name,figure,value
tme,bench_decision_cycles,4
tme,bench_headers_per_cycle,1
tme,bench_payload_gbps,230.42
tme,cell_area_um2,13312.6
tme,core_area_um2,32218.8
tme,die_area_um2,33718.3
tme,excepted_endpoints,2116
tme,exceptions,22
tme,hold_slack_ns,0.014253
tme,max_delays_ns,1.111
tme,period_ns,1.111
tme,power_mw,84.1735
tme,setup_slack_ns,0.056351
tme,synth_cells,66792
tme,timed_endpoints,82854
tme,wire_length_um,703181
tme-eco,bench_decision_cycles,4
tme-eco,bench_headers_per_cycle,1
tme-eco,bench_payload_gbps,230.42
tme-eco,cell_area_um2,12459.7
tme-eco,core_area_um2,30554.1
tme-eco,die_area_um2,32001.6
tme-eco,excepted_endpoints,2116
tme-eco,exceptions,22
tme-eco,hold_slack_ns,0.015074
tme-eco,max_delays_ns,1.111
tme-eco,period_ns,1.111
tme-eco,power_mw,83.3004
tme-eco,setup_slack_ns,0.023607
tme-eco,synth_cells,60684
tme-eco,timed_endpoints,81640
tme-eco,wire_length_um,651259
tme-eco-1-2,bench_decision_cycles,4
tme-eco-1-2,bench_headers_per_cycle,1
tme-eco-1-2,bench_payload_gbps,230.42
tme-eco-1-2,cell_area_um2,12625.4
tme-eco-1-2,core_area_um2,30554.1
tme-eco-1-2,die_area_um2,32001.6
tme-eco-1-2,excepted_endpoints,2116
tme-eco-1-2,exceptions,22
tme-eco-1-2,hold_slack_ns,0.013726
tme-eco-1-2,max_delays_ns,1.111
tme-eco-1-2,period_ns,1.111
tme-eco-1-2,power_mw,83.78
tme-eco-1-2,setup_slack_ns,0.016711
tme-eco-1-2,synth_cells,61607
tme-eco-1-2,timed_endpoints,81728
tme-eco-1-2,wire_length_um,684680
