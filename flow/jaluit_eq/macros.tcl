# Slice placement
source $::env(FLOW_DIR)/common.tcl
load_stage $out/3_floorplan.odb
set block [ord::get_db_block]

set dbu [$block getDbUnitsPerMicron]
set slice [[$block findInst u_slice0] getMaster]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set upper_row [expr {[[$block getCoreArea] yMax] / double($dbu) - $slice_height}]
set east_column [expr {floor(($slice_width + $::env(CHANNEL_WIDTH)) / 0.48) * 0.48}]

# Run the chain west to east along the upper row and back along the lower row, with every pin edge facing the spine
set places [dict create \
  u_slice0 [list 0 $upper_row R0] \
  u_slice1 [list $east_column $upper_row R0] \
  u_slice2 [list $east_column 0 R180] \
  u_slice3 [list 0 0 R180]]
foreach slice [get_cells -filter "ref_name == tap_slice" *] {
  set name [get_full_name $slice]
  lassign [dict get $places $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [sta::sta_to_db_inst $slice] setPlacementStatus FIRM
  puts "macros: $name at $x $y $orientation"
}

# Keep rows only in the spine and the channels
cut_rows -halo_width_x 0 -halo_width_y 0

write_db $out/4_macros.odb
