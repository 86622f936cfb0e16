# Final database and hand-off views
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $out/10_route.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set block [ord::get_db_block]
set reports $out/reports

# Rename internal nets that carry a port bit's name after port buffering.
# write_verilog writes such a net unescaped, so it would alias the port bit and give it two drivers.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "${name}_internal"
    incr renamed
  }
}
puts "final: renamed $renamed internal nets that carried port names"
global_connect

# Extract the routed wires and time both corners on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
report_stage_slack final

# Write the database, netlist and constraints as read
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
write_sdc $out/final.sdc
