name,figure,value
psch,bench_cycles,28287
psch,bench_event_rate,2
psch,bench_grant_rate,0.4954
psch,bench_lanes,4
psch,bench_power_end_ns,30332.5
psch,bench_power_start_ns,27332.5
psch,bench_shift_end_ns,14947.8
psch,bench_shift_start_ns,4949.1
psch,cell_area_um2,6416.16
psch,core_area_um2,21947
psch,die_area_um2,23328
psch,excepted_endpoints,5791
psch,exceptions,42
psch,hold_slack_ns,0.011211
psch,lane_event_rate,0.5
psch,max_delays_ns,1.25
psch,period_ns,1.25
psch,power_mw,33.5531
psch,setup_slack_ns,0.018985
psch,synth_cells,43244
psch,timed_endpoints,48473
psch,wire_length_um,461409
