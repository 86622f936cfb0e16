# Placement
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
load_stage $out/6_pdn.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Spread the cells
# Routability-driven as well, because the slice's only long horizontal layer overflowed in the middle
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Stitch the chains along the placement
stitch_scan_chains 4 0
require_constrained

# Insert the spare clusters around the placed registers, outside the chains and the clock tree
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/$design/spares.tcl
insert_spare_clusters $spare_units
global_connect

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
fix_spare_clusters

# Repair setup on the placement estimates
repair_timing -setup -repair_tns 0
detailed_placement
optimize_mirroring
check_placement

# Report the placed design at the slow corner
set reports $out/reports
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_cell_usage -verbose -file $reports/place_cells.rpt
report_cell_usage
report_design_area

# Summarize cells and utilization over the core less the macros
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set free_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "place: %d cells, %.0f um2, %.2f um2 per cell, %.1f%% of the core less the macros" \
  $cell_count [expr {$cell_area / $um2}] [expr {$cell_area / $um2 / $cell_count}] [expr {100 * $cell_area / $free_area}]]
puts [format "place: setup WNS %.3f ns, TNS %.2f ns at slow, hold WNS %.3f ns at fast" \
  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]

write_db $out/7_place.odb
