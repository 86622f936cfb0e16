# Third timing ECO pass of the top
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
set ::clock_tree_built 1
load_stage $out/12_eco2.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports

# Time the routed wires, extracted in a session of its own
exec env EXTRACT_ODB=$out/12_eco2.odb EXTRACT_SPEF=$out/12_eco2.spef \
  openroad -exit -no_init $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
set spefs [write_corner_spefs $out/12_eco2.spef]
read_spef -corner slow [dict get $spefs slow]
read_spef -corner fast [dict get $spefs fast]
report_stage_slack "eco3 before repair"
global_route -start_incremental

proc register_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# The second pass keeps 0.2 ns of setup at a register's outputs before it delays the register's clock, and
# sizing had nothing left on the path of rel14's one miss (-0.178 ns, stage 3 of the vectoring), whose capture
# register had 0.28 ns at its outputs and whose launching register 0.94 ns at its input. Each miss takes a clock
# move at both ends where the other side has the slack, about 0.15 ns each at slow: the launching register moves
# from its leaf to the net that drives the leaf, and the capturing register gets a buffer ahead of its clock pin.
set misses {}
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0.0] {
  lappend misses [list [get_property $path startpoint] [get_property $path endpoint]]
}
puts "eco3: [llength $misses] endpoints miss setup"

set touched {}
set new_buffers {}
set moved 0
set delayed 0
foreach miss $misses {
  lassign $miss start end

  # Launch earlier, from the leaf's own driving net, where the register's input keeps its setup and its outputs
  # their hold at both corners, and that net stays within the fanout of eight
  set launch [get_cells -quiet -of_objects $start]
  if {$launch ne "" && [string match sg13g2_*df* [get_property $launch ref_name]]} {
    set clock_iterm [sta::sta_to_db_pin [register_pin $launch CLK]]
    set leaf [$clock_iterm getNet]
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set loads [expr {[llength [$parent getITerms]] - 1}]
    set input_slack [get_property [register_pin $launch D] slack_max]
    set output_hold [get_property [register_pin $launch Q] slack_min]
    if {$input_slack > 0.4 && $output_hold > 0.2 && $loads < 8} {
      $clock_iterm disconnect
      $clock_iterm connect $parent
      dict set touched [$leaf getName] $leaf
      dict set touched [$parent getName] $parent
      incr moved
      puts [format "eco3: %s clocked from %s, input slack %.3f ns, output hold %.3f ns" [get_full_name $launch] \
        [$parent getName] $input_slack $output_hold]
    }
  }

  # Capture later, by a buffer ahead of the clock pin, where the register's outputs keep 0.25 ns of setup
  set capture [get_cells -of_objects $end]
  set clock_pin [register_pin $capture CLK]
  set output_slack [get_property [register_pin $capture Q] slack_max]
  if {$output_slack > 0.25} {
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco3_skew_$delayed -net_name eco3_skew_net_$delayed
    # The buffer takes its name with a suffix, so find it as the driver of the clock pin's new net
    set buffer [[[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput] getInst]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
    dict set new_buffers [$buffer getName] 1
    incr delayed
    puts [format "eco3: %s clock one buffer later, output slack %.3f ns" [get_full_name $capture] $output_slack]
  }
}
report_stage_slack "eco3 after $moved launch moves and $delayed capture buffers, new nets unextracted"

# Legalize the new buffers around every other cell, which stays where it is
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_buffers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the touched clock nets again, then fill and repair antennas as the other passes do
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco3: [dict size $touched] clock nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_13_eco3.rpt -allow_congestion
route_eco_pass eco3 $reports 13_eco3

write_db $out/13_eco3.odb
