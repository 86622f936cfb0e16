name,figure,value
jaluit_eq,bench_acquire32_error1_db,-27
jaluit_eq,bench_acquire64_error1_db,-33
jaluit_eq,bench_bubbles_packets_error1_db,-30
jaluit_eq,bench_carrier_offset_error1_db,-27.2
jaluit_eq,bench_carrier_offset_error2_db,-29
jaluit_eq,bench_clear_acquire_error1_db,-26.5
jaluit_eq,bench_clear_acquire_error2_db,-27.5
jaluit_eq,bench_cycles,6025
jaluit_eq,bench_mode_change_error1_db,-32.4
jaluit_eq,bench_mode_change_error2_db,-25.1
jaluit_eq,bench_sustained_from_ns,19085.4
jaluit_eq,bench_sustained_to_ns,43686.5
jaluit_eq,bench_symbols_per_cycle,2
jaluit_eq,bench_workload_error1_db,-29.5
jaluit_eq,cell_area_um2,546632
jaluit_eq,core_area_um2,3.1979e+06
jaluit_eq,die_area_um2,3.1979e+06
jaluit_eq,excepted_endpoints,0
jaluit_eq,exceptions,1
jaluit_eq,hold_slack_ns,0.107903
jaluit_eq,period_ns,7.272
jaluit_eq,power_mw,245.353
jaluit_eq,setup_slack_ns,0.159042
jaluit_eq,synth_cells,32307
jaluit_eq,timed_endpoints,15123
jaluit_eq,wire_length_um,1.92596e+06
jaluit_eq-eco,bench_acquire32_error1_db,-25.6
jaluit_eq-eco,bench_acquire64_error1_db,-31.1
jaluit_eq-eco,bench_bubbles_packets_error1_db,-30.1
jaluit_eq-eco,bench_carrier_offset_error1_db,-26.2
jaluit_eq-eco,bench_carrier_offset_error2_db,-28.5
jaluit_eq-eco,bench_clear_acquire_error1_db,-25.6
jaluit_eq-eco,bench_clear_acquire_error2_db,-28
jaluit_eq-eco,bench_cycles,6025
jaluit_eq-eco,bench_mode_change_error1_db,-31.9
jaluit_eq-eco,bench_mode_change_error2_db,-27.4
jaluit_eq-eco,bench_sustained_from_ns,19085.4
jaluit_eq-eco,bench_sustained_to_ns,43686.5
jaluit_eq-eco,bench_symbols_per_cycle,2
jaluit_eq-eco,bench_workload_error1_db,-26.5
jaluit_eq-eco,cell_area_um2,565813
jaluit_eq-eco,core_area_um2,3.1979e+06
jaluit_eq-eco,die_area_um2,3.1979e+06
jaluit_eq-eco,excepted_endpoints,0
jaluit_eq-eco,exceptions,1
jaluit_eq-eco,hold_slack_ns,0.102557
jaluit_eq-eco,period_ns,7.272
jaluit_eq-eco,power_mw,249.582
jaluit_eq-eco,setup_slack_ns,-1.13804
jaluit_eq-eco,synth_cells,33208
jaluit_eq-eco,timed_endpoints,15463
jaluit_eq-eco,wire_length_um,2.10437e+06
jaluit_eq-fallback,bench_acquire32_error1_db,-25.6
jaluit_eq-fallback,bench_acquire64_error1_db,-31.1
jaluit_eq-fallback,bench_bubbles_packets_error1_db,-30.1
jaluit_eq-fallback,bench_carrier_offset_error1_db,-26.2
jaluit_eq-fallback,bench_carrier_offset_error2_db,-28.5
jaluit_eq-fallback,bench_clear_acquire_error1_db,-25.6
jaluit_eq-fallback,bench_clear_acquire_error2_db,-28
jaluit_eq-fallback,bench_cycles,6025
jaluit_eq-fallback,bench_mode_change_error1_db,-31.9
jaluit_eq-fallback,bench_mode_change_error2_db,-27.4
jaluit_eq-fallback,bench_sustained_from_ns,19085.4
jaluit_eq-fallback,bench_sustained_to_ns,43686.5
jaluit_eq-fallback,bench_symbols_per_cycle,2
jaluit_eq-fallback,bench_workload_error1_db,-26.5
jaluit_eq-fallback,cell_area_um2,563244
jaluit_eq-fallback,core_area_um2,3.1979e+06
jaluit_eq-fallback,die_area_um2,3.1979e+06
jaluit_eq-fallback,excepted_endpoints,0
jaluit_eq-fallback,exceptions,1
jaluit_eq-fallback,hold_slack_ns,0.107577
jaluit_eq-fallback,period_ns,7.272
jaluit_eq-fallback,power_mw,247.814
jaluit_eq-fallback,setup_slack_ns,0.104075
jaluit_eq-fallback,synth_cells,33208
jaluit_eq-fallback,timed_endpoints,15463
jaluit_eq-fallback,wire_length_um,2.03694e+06
tap_slice,bench_acquire32_error1_db,-27
tap_slice,bench_acquire64_error1_db,-33
tap_slice,bench_bubbles_packets_error1_db,-30
tap_slice,bench_carrier_offset_error1_db,-27.2
tap_slice,bench_carrier_offset_error2_db,-29
tap_slice,bench_clear_acquire_error1_db,-26.5
tap_slice,bench_clear_acquire_error2_db,-27.5
tap_slice,bench_cycles,6025
tap_slice,bench_mode_change_error1_db,-32.4
tap_slice,bench_mode_change_error2_db,-25.1
tap_slice,bench_sustained_from_ns,19085.4
tap_slice,bench_sustained_to_ns,43686.5
tap_slice,bench_symbols_per_cycle,2
tap_slice,bench_workload_error1_db,-29.5
tap_slice,cell_area_um2,265247
tap_slice,core_area_um2,571541
tap_slice,die_area_um2,595200
tap_slice,excepted_endpoints,0
tap_slice,exceptions,1
tap_slice,hold_slack_ns,0.068449
tap_slice,period_ns,7.272
tap_slice,power_mw,46.8711
tap_slice,setup_slack_ns,0.082665
tap_slice,synth_cells,16772
tap_slice,timed_endpoints,5264
tap_slice,wire_length_um,757662
