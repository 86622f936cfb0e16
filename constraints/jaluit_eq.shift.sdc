# Jaluit-EQ, scan shift mode
source /opt/signoff/sdc.tcl

# Clock
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Leave the scan enable free, so that its tree to the scan flops and the clock gates' test enables is timed
# as data at the shift clock, from the input delay of the interface budgets. The chains shift while it is high.

source [file join [file dirname [info script]] jaluit_eq.interface.sdc]

# Scan chains from and to the tester
set_input_delay {*}$outside -max 8.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
