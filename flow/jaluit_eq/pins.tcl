# Top pin placement
source $::env(FLOW_DIR)/common.tcl
load_stage $out/4_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]

# Place a group of ports along one edge, alternating two layers
proc place_group {ports edge start pitch layers} {
  global width
  set position $start
  set index 0
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set location [dict get [list west [list 0 $position] east [list $width $position] south [list $position 0]] $edge]
    set size [expr {$edge eq "south" ? {0.2 0.8} : {0.8 0.2}}]
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr index
  }
}

# Front end at the west end of the spine, symbols at the east end
set spine_bottom [expr {[[[sta::sta_to_db_inst [get_cells u_slice3]] getBBox] yMax] / double($dbu)}]
set spine_top [expr {[[[sta::sta_to_db_inst [get_cells u_slice0]] getBBox] yMin] / double($dbu)}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set front_end [get_ports {fe_valid_i fe_tag_i* fe_sample_i* fe_agc_* fe_timing_*}]
set symbols [get_ports sym_*]
set pitch 1.26
place_group $front_end west [expr {$spine_middle - [llength $front_end] * $pitch / 2}] $pitch {Metal3 Metal5}
place_group $symbols east [expr {$spine_middle - [llength $symbols] * 2 * $pitch / 2}] [expr {2 * $pitch}] {Metal3 Metal5}

# Clock, reset and scan in the channel between the two lower slices
set west_slice [[sta::sta_to_db_inst [get_cells u_slice3]] getBBox]
set east_slice [[sta::sta_to_db_inst [get_cells u_slice2]] getBBox]
set channel_middle [expr {([$west_slice xMax] + [$east_slice xMin]) / 2.0 / $dbu}]
set test [get_ports {clk rst_n scan_en scan_in* scan_out*}]
set pitch 0.48
set start [expr {round(($channel_middle - [llength $test] * $pitch / 2) / 0.48) * 0.48}]
place_group $test south $start $pitch {Metal2 Metal4}

# Stop on a port left without a place
foreach bterm [$block getBTerms] {
  require {[$bterm getFirstPinPlacementStatus] ne "NONE"} "[$bterm getName] has no pin"
}

write_db $out/5_pins.odb
