# Netlist of a placed level for simulation
read_db $::env(NETLIST_ODB)
source flow/port_nets.tcl
write_verilog $::env(NETLIST_VERILOG)
