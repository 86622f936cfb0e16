# Tap slice, functional mode
source /opt/signoff/sdc.tcl

# Clock
set period 7.272
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold the scan enable low, which selects the functional data of every scan flop
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tap_slice.interface.sdc]

# Scan ports at the functional clock
set_input_delay {*}$outside -max 3.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
