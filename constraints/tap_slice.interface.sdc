# Tap slice interface budgets

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.06 [get_ports {chain_lane_o chain_sample_o*}]
set_load 0.03 [get_ports {psum_* scan_out*}]
set_max_fanout 8 [current_design]

set outside [at_mean_arrival clk]

# Chain hop from the previous slice
set_input_delay {*}$outside -max 3.7 [get_ports {chain_lane_i chain_sample_i*}]
set_input_delay {*}$outside -min 0.0 [get_ports {chain_lane_i chain_sample_i*}]

# Chain hop to the next slice
set_output_delay {*}$outside -max 3.7 [get_ports {chain_lane_o chain_sample_o*}]
set_output_delay {*}$outside -min 0.0 [get_ports {chain_lane_o chain_sample_o*}]

# Partial sums to the pair adders
set_output_delay {*}$outside -max 5.0 [get_ports psum_*]
set_output_delay {*}$outside -min 0.0 [get_ports psum_*]

# Error broadcast
set_input_delay {*}$outside -max 3.1 [get_ports err_*]
set_input_delay {*}$outside -min 0.0 [get_ports err_*]

# Configuration
set_input_delay {*}$outside -max 3.0 [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]

# Reset and scan enable
set_input_delay {*}$outside -max 4.0 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en}]

# Slice index, tied at the top, so it never switches after power-up
set_input_delay {*}$outside -max 0.5 [get_ports slice_index*]
set_input_delay {*}$outside -min 0.0 [get_ports slice_index*]
# The top ties the index of every instance to a constant, so it never launches a transition. It selects the window
# ahead of the filter's products, and a second cycle keeps that select out of the products' setup check. Hold stays
# at the first edge.
set_multicycle_path -setup 2 -from [get_ports slice_index*]
set_multicycle_path -hold 1 -from [get_ports slice_index*]
