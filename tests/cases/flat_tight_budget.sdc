# Tight scan input budget
source [file join [file dirname [info script]] ../../constraints/tap_slice.shift.sdc]

# Ask for a hold delay outside the slice that no placement gives
set_input_delay {*}$outside -min 1.0 [get_ports scan_in*]
