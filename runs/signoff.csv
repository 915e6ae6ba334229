name,figure,value
evq,bench_arcs_per_lane_cycle,0.805
evq,bench_event_latency_cycles,9
evq,cell_area_um2,14474.3
evq,core_area_um2,43544.2
evq,die_area_um2,45415.8
evq,excepted_endpoints,4
evq,exceptions,4
evq,hold_slack_ns,-0.069169
evq,max_delays_ns,1.176
evq,period_ns,1.176
evq,power_mw,173.54
evq,setup_slack_ns,-0.231259
evq,synth_cells,92043
evq,timed_endpoints,49942
evq,wire_length_um,1.12704e+06
