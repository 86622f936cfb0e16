name,figure,value
jaluit_eq,bench_acquire32_error1_db,-29
jaluit_eq,bench_acquire64_error1_db,-33.6
jaluit_eq,bench_bubbles_packets_error1_db,-30.4
jaluit_eq,bench_carrier_offset_error1_db,-27.9
jaluit_eq,bench_carrier_offset_error2_db,-30.2
jaluit_eq,bench_clear_acquire_error1_db,-28.2
jaluit_eq,bench_clear_acquire_error2_db,-26.7
jaluit_eq,bench_cycles,6025
jaluit_eq,bench_mode_change_error1_db,-31
jaluit_eq,bench_mode_change_error2_db,-26.4
jaluit_eq,bench_sustained_from_ns,19085.4
jaluit_eq,bench_sustained_to_ns,43686.5
jaluit_eq,bench_symbols_per_cycle,2
jaluit_eq,bench_workload_error1_db,-28.1
jaluit_eq,cell_area_um2,571485
jaluit_eq,core_area_um2,3.7112e+06
jaluit_eq,die_area_um2,3.7112e+06
jaluit_eq,excepted_endpoints,0
jaluit_eq,exceptions,2
jaluit_eq,hold_slack_ns,0.037284
jaluit_eq,period_ns,7.272
jaluit_eq,power_mw,275.655
jaluit_eq,setup_slack_ns,-1.56204
jaluit_eq,synth_cells,34230
jaluit_eq,timed_endpoints,11414
jaluit_eq,wire_length_um,1.86062e+06
tap_slice,bench_acquire32_error1_db,-29
tap_slice,bench_acquire64_error1_db,-33.6
tap_slice,bench_bubbles_packets_error1_db,-30.4
tap_slice,bench_carrier_offset_error1_db,-27.9
tap_slice,bench_carrier_offset_error2_db,-30.2
tap_slice,bench_clear_acquire_error1_db,-28.2
tap_slice,bench_clear_acquire_error2_db,-26.7
tap_slice,bench_cycles,6025
tap_slice,bench_mode_change_error1_db,-31
tap_slice,bench_mode_change_error2_db,-26.4
tap_slice,bench_sustained_from_ns,19085.4
tap_slice,bench_sustained_to_ns,43686.5
tap_slice,bench_symbols_per_cycle,2
tap_slice,bench_workload_error1_db,-28.1
tap_slice,cell_area_um2,347547
tap_slice,core_area_um2,692500
tap_slice,die_area_um2,720000
tap_slice,excepted_endpoints,0
tap_slice,exceptions,2
tap_slice,hold_slack_ns,0.034578
tap_slice,period_ns,7.272
tap_slice,power_mw,54.9154
tap_slice,setup_slack_ns,-0.959302
tap_slice,synth_cells,23656
tap_slice,timed_endpoints,3874
tap_slice,wire_length_um,1.22314e+06
