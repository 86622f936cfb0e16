# Detailed routing
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $out/9_grt.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set reports $out/reports

# Route on the global guides
detailed_route \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the detailed routes, which came out longer than their global routes: take the fill
# out so that diodes find free sites, put it back, and route the diodes in
set round 0
while {[check_antennas] > 0 && $round < 3} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  check_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "route: $round rounds of antenna repair on the detailed routes"

# Report the rule and antenna checks of the router
check_antennas -report_file $reports/route_antennas.rpt
set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type} [exec cat $reports/route_drc.rpt]]]
}
puts "route: $drc_count routing rule violations"

write_db $out/10_route.odb
