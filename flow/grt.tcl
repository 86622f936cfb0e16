# Global routing
source $::env(FLOW_DIR)/common.tcl
load_stage $out/7_place.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set reports $out/reports

# Route and keep the congestion map
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Repair on the routed estimates, because placement estimates miss the detours, then route again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 0
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_repaired.rpt -allow_congestion

# Report timing on the routed estimates
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 > $reports/grt_setup.rpt
puts [format "grt: setup WNS %.3f ns, TNS %.2f ns at slow, hold WNS %.3f ns at fast" \
  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]

write_db $out/8_grt.odb
