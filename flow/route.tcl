# Detailed routing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
set ::clock_tree_built 1
load_stage $out/9_grt.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set reports $out/reports

# Route on the global guides
detailed_route \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the detailed routes, which came out longer than their global routes
set round [repair_antenna_rounds $reports/route_drc.rpt 3]
puts "route: $round rounds of antenna repair on the detailed routes"

# Report the rule and antenna checks of the router
check_antennas -report_file $reports/route_antennas.rpt
puts "route: [route_violations $reports/route_drc.rpt] routing rule violations"

write_db $out/10_route.odb
