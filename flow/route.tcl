# Detailed routing
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $out/9_grt.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set reports $out/reports

# Route on the global guides
detailed_route \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Report the rule and antenna checks of the router
check_antennas -report_file $reports/route_antennas.rpt
set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type} [exec cat $reports/route_drc.rpt]]]
}
puts "route: $drc_count routing rule violations"

write_db $out/10_route.odb
