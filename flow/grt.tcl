# Global routing
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $out/8_cts.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports $out/reports

# Route and keep the congestion map. The worst nets are routed first, because Metal3, the only long horizontal
# layer, detoured critical nets of the filter by two to three times their length in the crowded middle.
estimate_parasitics -placement
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose \
  -critical_nets_percentage 10
estimate_parasitics -global_routing
report_stage_slack "grt before repair"

# Repair on the routed estimates, because placement estimates miss the detours, and reroute only the nets
# that legalizing moved. A full route after repair was tried twice: it read 0.9 ns better on one database
# and 0.17 ns worse on the next, where it left a repaired path's inverter on a new, longer route, so the
# remaining sizing goes to the ECO stage on extracted wires. Leave margin on slew and capacitance, because
# detailed routes of long nets came out up to 1.5 times their global routes.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
# Size and swap only, because buffering here strung 15 to 28 rebuffer cells on single paths of the slice
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering
# Hold margin of 0.06 ns, because 0.04 left two SRAM data inputs 3 ps short at the fast corner after extraction
repair_timing -hold -hold_margin 0.06
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt -allow_congestion
check_placement
estimate_parasitics -global_routing
report_stage_slack "grt after repair"

# Give long nets their antenna diodes. The slice abstract carries the gate area behind each slice input, less the
# share that the slice's own wires take, and the driver's diffusion area behind each output, so nets into and out
# of the slices are repaired like any other.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
check_placement

# Fill the rows before detailed routing, with plain fillers only
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Report timing on the routed estimates
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/grt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/grt_hold.rpt
report_stage_slack grt

write_db $out/9_grt.odb
