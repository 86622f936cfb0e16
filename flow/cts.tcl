# Clock tree
source $::env(FLOW_DIR)/common.tcl
load_stage $out/7_place.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports $out/reports

# Build the tree with leaf clusters of eight, because the kit limits every net to a fanout of eight.
# A hardened slice is a macro sink whose view gives its insertion delay, and the tree builder balances against it.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none
detailed_placement

# Count port budgets from the built tree
reload_constraints_after_tree
estimate_parasitics -placement
if {[file exists $::env(FLOW_DIR)/$design/clock.tcl]} {
  source $::env(FLOW_DIR)/$design/clock.tcl
}
report_clock_skew -setup -corner slow > $reports/cts_skew.rpt
report_stage_slack "cts before repair"

# Repair setup, then hold at both corners with a small margin, because the SRAM inputs need hold at the slow corner too
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
remove_buffer_chains
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.04
detailed_placement
check_placement

# Report the tree and the repaired timing
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 5 > $reports/cts_hold_slow.rpt
report_clock_min_period
report_stage_slack cts

write_db $out/8_cts.odb
