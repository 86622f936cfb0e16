# Jaluit-EQ interface budgets

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

set outside [at_mean_arrival clk]

# Front end, west edge
set_input_delay {*}$outside -max 4.7 [get_ports {fe_valid_i fe_tag_i* fe_sample_i*}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_valid_i fe_tag_i* fe_sample_i*}]
set_output_delay {*}$outside -max 4.7 [get_ports {fe_agc_* fe_timing_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {fe_agc_* fe_timing_*}]

# Symbols to the demapper, east edge
set_output_delay {*}$outside -max 3.3 [get_ports sym_*]
set_output_delay {*}$outside -min 0.0 [get_ports sym_*]

# Reset and scan enable, south edge.
# They fan out to every register of the die and the four slices, so the chip must launch them from
# registers next to the south edge, and they get a tighter budget than the data ports.
set_input_delay {*}$outside -max 1.0 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en}]
