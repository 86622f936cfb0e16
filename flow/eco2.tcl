# Second timing ECO pass
set ::env(ECO_INPUT) 11_eco
set ::env(ECO_OUTPUT) 12_eco2
source $::env(FLOW_DIR)/eco.tcl
