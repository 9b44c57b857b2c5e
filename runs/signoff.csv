name,figure,value
psch,bench_cycles,28427
psch,bench_event_rate,2
psch,bench_grant_rate,0.4956
psch,bench_lanes,4
psch,bench_power_end_ns,30422.5
psch,bench_power_start_ns,27422.5
psch,bench_shift_end_ns,15344
psch,bench_shift_start_ns,5345.3
psch,cell_area_um2,6429.37
psch,core_area_um2,21947
psch,die_area_um2,23328
psch,excepted_endpoints,5730
psch,exceptions,42
psch,hold_slack_ns,0.012022
psch,lane_event_rate,0.5
psch,max_delays_ns,1.25
psch,period_ns,1.25
psch,power_mw,34.528
psch,setup_slack_ns,0.003024
psch,synth_cells,43016
psch,timed_endpoints,48668
psch,wire_length_um,469689
psch-counters,bench_cycles,28431
psch-counters,bench_event_rate,2
psch-counters,bench_grant_rate,0.4954
psch-counters,bench_lanes,4
psch-counters,bench_power_end_ns,30422.5
psch-counters,bench_power_start_ns,27422.5
psch-counters,bench_shift_end_ns,15047.8
psch-counters,bench_shift_start_ns,5049.1
psch-counters,cell_area_um2,6437.71
psch-counters,core_area_um2,21947
psch-counters,die_area_um2,23328
psch-counters,excepted_endpoints,5791
psch-counters,exceptions,42
psch-counters,hold_slack_ns,0.011211
psch-counters,lane_event_rate,0.5
psch-counters,max_delays_ns,1.25
psch-counters,period_ns,1.25
psch-counters,power_mw,33.5603
psch-counters,setup_slack_ns,0.008919
psch-counters,synth_cells,43427
psch-counters,timed_endpoints,48473
psch-counters,wire_length_um,463948
psch-counters-shift,bench_cycles,7221
psch-counters-shift,bench_event_rate,2
psch-counters-shift,bench_grant_rate,0.4954
psch-counters-shift,bench_lanes,4
psch-counters-shift,bench_power_end_ns,30422.5
psch-counters-shift,bench_power_start_ns,27422.5
psch-counters-shift,bench_shift_end_ns,15047.8
psch-counters-shift,bench_shift_start_ns,5049.1
psch-counters-shift,cell_area_um2,6437.71
psch-counters-shift,core_area_um2,21947
psch-counters-shift,die_area_um2,23328
psch-counters-shift,excepted_endpoints,5791
psch-counters-shift,exceptions,42
psch-counters-shift,hold_slack_ns,0.011211
psch-counters-shift,lane_event_rate,0.5
psch-counters-shift,max_delays_ns,1.25
psch-counters-shift,period_ns,1.25
psch-counters-shift,power_mw,6.46653
psch-counters-shift,setup_slack_ns,0.008919
psch-counters-shift,synth_cells,43427
psch-counters-shift,timed_endpoints,48473
psch-counters-shift,wire_length_um,463948
