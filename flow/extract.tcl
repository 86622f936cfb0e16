# Parasitic extraction of a routed database
source $::env(FLOW_DIR)/common.tcl
read_db $::env(EXTRACT_ODB)

# Extract in a session of its own, because extraction drops the router's patches from the database it reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF)"
