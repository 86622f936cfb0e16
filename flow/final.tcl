# Final database and hand-off views
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
# The last ECO pass of the level, which the flow names
load_stage $out/$::env(FINAL_INPUT).odb
source $::env(FLOW_DIR)/$design/routing.tcl
set block [ord::get_db_block]
set reports $out/reports

# Keep port names for the ports alone
source $::env(FLOW_DIR)/port_nets.tcl
global_connect

# Write the database, netlist and constraints as read, before extraction drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
write_sdc $out/final.sdc

# Extract the routed wires and time both corners on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
set spefs [write_corner_spefs $out/final.spef]
read_spef -corner slow [dict get $spefs slow]
read_spef -corner fast [dict get $spefs fast]
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
report_stage_slack final
