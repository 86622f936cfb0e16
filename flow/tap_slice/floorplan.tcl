# Slice floorplan
source $::env(FLOW_DIR)/common.tcl
load_stage $out/2_scan.odb
set block [ord::get_db_block]

# Sum the cell and SRAM areas of the scanned netlist
set cell_area 0
set macro_area 0
set macro_width 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, [$master getWidth] / 1e3)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the width fixed at RTL freeze, and set the height from the target utilization unless it is given
set margin 5.04
set target $::env(SLICE_UTILIZATION)
set width $::env(SLICE_WIDTH)
require {$width > $macro_width + 20} "slice width $width um leaves no room beside the SRAMs"
set fitting_height [expr {($cell_area / $target + $macro_area) / ($width - 2 * $margin) + 2 * $margin}]
set height [expr {ceil($fitting_height / 10.0) * 10}]
if {$::env(SLICE_HEIGHT) ne ""} {
  set height $::env(SLICE_HEIGHT)
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of SRAM, height %.0f um at %.0f%%, %.0f x %.0f um in use" \
  $cell_area $macro_area $fitting_height [expr {$target * 100}] $width $height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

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

write_db $out/3_floorplan.odb
