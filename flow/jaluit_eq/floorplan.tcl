# Top floorplan
source $::env(FLOW_DIR)/common.tcl
load_stage $out/2_scan.odb
set block [ord::get_db_block]

# Sum the own cells of the scanned netlist
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}

# Two rows of slices either side of the spine, with a channel between the slices of a row,
# rounded up to whole sites and rows so that the core is the die.
# The spine's height follows from the target utilization unless it is given.
set slice [[$block findInst u_slice0] getMaster]
set slice_width [expr {[$slice getWidth] / double([$block getDbUnitsPerMicron])}]
set slice_height [expr {[$slice getHeight] / double([$block getDbUnitsPerMicron])}]
set channel $::env(CHANNEL_WIDTH)
set width [expr {ceil((2 * $slice_width + $channel) / 0.48) * 0.48}]
set spine $::env(SPINE_HEIGHT)
if {$spine eq ""} {
  set spine [expr {ceil($cell_area / $::env(SPINE_UTILIZATION) / $width / 3.78) * 3.78}]
}
set height [expr {ceil((2 * $slice_height + $spine) / 3.78) * 3.78}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]

# Align the lower tracks with the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Give every tied pin its own tie cell, left for the placer to place
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

puts [format "floorplan: %.0f x %.0f um die, spine %.2f um, %.0f um2 of own cells, %.1f%% of the spine" \
  $width $height $spine $cell_area [expr {100.0 * $cell_area / ($width * $spine)}]]

write_db $out/3_floorplan.odb
