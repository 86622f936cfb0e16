# SRAM placement
source $::env(FLOW_DIR)/common.tcl
load_stage $out/3_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Place both SRAMs side by side along the north edge, pins facing the logic, low word west
set west [sta::sta_to_db_inst [get_cells u_store/u_sram_low/u_macro]]
set east [sta::sta_to_db_inst [get_cells u_store/u_sram_high/u_macro]]
set sram_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$west getMaster] getHeight] / double($dbu)}]
set gap 20.0
set halo 10.0
set row 3.78
set site 0.48

# Snap the origins to the site and row grid of the core
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set west_x [expr {$core_x + round(($middle - $gap / 2 - $sram_width - $core_x) / $site) * $site}]
set east_x [expr {$core_x + round(($middle + $gap / 2 - $core_x) / $site) * $site}]
set y [expr {$core_y + floor(($core_top - $sram_height - $core_y) / $row) * $row}]
place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation R0
place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
puts [format "macros: SRAMs at x %.2f and %.2f, y %.2f, gap %.2f um" $west_x $east_x $y \
  [expr {$east_x - $west_x - $sram_width}]]

# Keep cells out of a halo round each SRAM
foreach sram [list $west $east] {
  $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $out/4_macros.odb
