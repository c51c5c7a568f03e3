name,figure,value
dtc_engine,bench_cycles,3177
dtc_engine,bench_event_interval_cycles,382
dtc_engine,bench_event_latency_cycles,350
dtc_engine,cell_area_um2,15050.3
dtc_engine,core_area_um2,24149.3
dtc_engine,die_area_um2,25596.8
dtc_engine,excepted_endpoints,0
dtc_engine,exceptions,2
dtc_engine,hold_slack_ns,0.005674
dtc_engine,period_ns,1.176
dtc_engine,power_mw,29.1828
dtc_engine,setup_slack_ns,0.011993
dtc_engine,synth_cells,91077
dtc_engine,timed_endpoints,57778
dtc_engine,wire_length_um,846552
