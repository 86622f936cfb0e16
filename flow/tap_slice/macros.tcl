# SRAM placement
source $::env(FLOW_DIR)/common.tcl
load_stage $out/3_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Stack both SRAMs at the middle of the north edge, high word on top
set upper [sta::sta_to_db_inst [get_cells u_store/u_sram_high/u_macro]]
set lower [sta::sta_to_db_inst [get_cells u_store/u_sram_low/u_macro]]
set sram_width [expr {[[$upper getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$upper getMaster] getHeight] / double($dbu)}]
set channel 50.0
set halo 10.0
set row 3.78
set site 0.48

# Snap the origins to the site and row grid of the core
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set x [expr {$core_x + round(($middle - $sram_width / 2 - $core_x) / $site) * $site}]
set upper_y [expr {$core_y + floor(($core_top - $sram_height - $core_y) / $row) * $row}]
set lower_y [expr {$core_y + floor(($upper_y - $channel - $sram_height - $core_y) / $row) * $row}]
place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0
place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation R0
puts [format "macros: SRAMs at x %.2f, y %.2f and %.2f, channel %.2f um" $x $upper_y $lower_y \
  [expr {$upper_y - $lower_y - $sram_height}]]

# Keep cells out of a halo round each SRAM
foreach sram [list $upper $lower] {
  $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $out/4_macros.odb
