name,figure,value
evq,bench_arcs_per_lane_cycle,0.805
evq,bench_event_latency_cycles,9
evq,cell_area_um2,14995.1
evq,core_area_um2,43400.7
evq,die_area_um2,45271.4
evq,excepted_endpoints,4
evq,exceptions,4
evq,hold_slack_ns,0.004129
evq,max_delays_ns,1.176
evq,period_ns,1.176
evq,power_mw,176.73
evq,setup_slack_ns,0.008932
evq,synth_cells,92578
evq,timed_endpoints,51346
evq,wire_length_um,1.1269e+06
