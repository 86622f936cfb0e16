# Tap slice, scan shift mode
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

source [file join [file dirname [info script]] tap_slice.interface.sdc]

# Scan enable budget of the shift mode, in place of the functional 4.0 ns of the interface budgets: the
# enable changes only between shift and capture, so the top's distribution to the four slices takes 24 ns
# of the 40 ns shift period (60%) and the slice's own the rest. The top's flow times the enable for hold
# only, and its placement repair left it as a string of size-1 repeaters: 4.6 to 19.3 ns from the top's
# clock to the slice pins at slow in the flat timing of run rel3, which missed the functional budget.
set_input_delay {*}$outside -max 24.0 [get_ports scan_en]

# Scan chains from and to the tester
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
