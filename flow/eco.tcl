# Timing ECO on the routed database
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $out/10_route.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set reports $out/reports

# Rebuild the global routes, which the resizer reads for the nets it changes
global_route -allow_congestion

# Time the routed wires, extracted in a session of its own
exec env EXTRACT_ODB=$out/10_route.odb EXTRACT_SPEF=$out/10_route.spef \
  openroad -exit -no_init $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
set spefs [write_corner_spefs $out/10_route.spef]
read_spef -corner slow [dict get $spefs slow]
read_spef -corner fast [dict get $spefs fast]
report_stage_slack "eco before repair"

# Note every cell's place and master, so that only changed cells move and only their nets are rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the extracted wires, with room from the fillers.
# Sign-off's slow corner takes 12% more wire capacitance than this nominal extraction, which read 0.45 ns
# worse on the slice, and its fast corner 12% less, so both repairs keep a margin.
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 0.45 -repair_tns 100 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.05

# Legalize the new and resized cells around the unchanged ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName] && \
    [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute every net of a cell that is new, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt -allow_congestion
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# Fill the rows again
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $out/11_eco.odb
