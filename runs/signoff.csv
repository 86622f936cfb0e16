name,figure,value
jaluit_eq,bench_acquire32_error1_db,-25.6
jaluit_eq,bench_acquire64_error1_db,-31.1
jaluit_eq,bench_bubbles_packets_error1_db,-30.1
jaluit_eq,bench_carrier_offset_error1_db,-26.2
jaluit_eq,bench_carrier_offset_error2_db,-28.5
jaluit_eq,bench_clear_acquire_error1_db,-25.6
jaluit_eq,bench_clear_acquire_error2_db,-28
jaluit_eq,bench_cycles,6025
jaluit_eq,bench_mode_change_error1_db,-31.9
jaluit_eq,bench_mode_change_error2_db,-27.4
jaluit_eq,bench_sustained_from_ns,19085.4
jaluit_eq,bench_sustained_to_ns,43686.5
jaluit_eq,bench_symbols_per_cycle,2
jaluit_eq,bench_workload_error1_db,-26.5
jaluit_eq,cell_area_um2,568471
jaluit_eq,core_area_um2,3.1979e+06
jaluit_eq,die_area_um2,3.1979e+06
jaluit_eq,excepted_endpoints,0
jaluit_eq,exceptions,1
jaluit_eq,hold_slack_ns,0.105522
jaluit_eq,period_ns,7.272
jaluit_eq,power_mw,211.252
jaluit_eq,setup_slack_ns,0.074441
jaluit_eq,synth_cells,33261
jaluit_eq,timed_endpoints,15487
jaluit_eq,wire_length_um,2.0735e+06
tap_slice,bench_acquire32_error1_db,-25.6
tap_slice,bench_acquire64_error1_db,-31.1
tap_slice,bench_bubbles_packets_error1_db,-30.1
tap_slice,bench_carrier_offset_error1_db,-26.2
tap_slice,bench_carrier_offset_error2_db,-28.5
tap_slice,bench_clear_acquire_error1_db,-25.6
tap_slice,bench_clear_acquire_error2_db,-28
tap_slice,bench_cycles,6025
tap_slice,bench_mode_change_error1_db,-31.9
tap_slice,bench_mode_change_error2_db,-27.4
tap_slice,bench_sustained_from_ns,19085.4
tap_slice,bench_sustained_to_ns,43686.5
tap_slice,bench_symbols_per_cycle,2
tap_slice,bench_workload_error1_db,-26.5
tap_slice,cell_area_um2,265568
tap_slice,core_area_um2,571541
tap_slice,die_area_um2,595200
tap_slice,excepted_endpoints,1416
tap_slice,exceptions,3
tap_slice,hold_slack_ns,0.081619
tap_slice,multicycles,3
tap_slice,period_ns,7.272
tap_slice,power_mw,39.9898
tap_slice,setup_slack_ns,0.089848
tap_slice,synth_cells,16913
tap_slice,timed_endpoints,5338
tap_slice,wire_length_um,766792
