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

# Keep rows only in the spine, one row clear of the slices. Cells in the channels took the vertical tracks
# that the south-edge feed needs to reach the spine, and global routing overflowed along both channels.
# A rail on the slice edge touches the slice's obstruction and gets no via to the straps.
cut_rows -halo_width_x 0 -halo_width_y 0
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_bottom [expr {[[[$block findInst u_slice3] getBBox] yMax] + $row_height}]
set spine_top [expr {[[[$block findInst u_slice0] getBBox] yMin] - $row_height}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "macros: removed $removed rows outside the spine"

# Keep Metal2 out of the channel between the lower slices above its pin strip. The south-edge inputs climb
# about 480 um to the spine there, and on Metal2 that run broke the antenna rule at the first gate
# (scan_in[3], ratio 943 against 200 in run rel7, where the diodes beside the gate join the net only above
# Metal2 and so give no credit). On Metal4 the diodes count.
set channel_west [[$block findInst u_slice3] getBBox]
set channel_east [[$block findInst u_slice2] getBBox]
set strip [expr {round(5.0 * $dbu)}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] \
  [$channel_west xMax] $strip [$channel_east xMin] [$channel_west yMax]
puts [format "macros: Metal2 kept out of the lower channel from %.2f to %.2f um" \
  [expr {$strip / double($dbu)}] [expr {[$channel_west yMax] / double($dbu)}]]

# Drive every net that leaves a slice from a buffer at the slice pin. The slice is timed with a small pin load,
# so a long wire at the top would otherwise load the register behind the pin and slow its paths inside the slice.
set buffered 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tap_slice" *] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name slice_out_$name -net_name slice_pin_$name

  # Leave the buffer to the placer, which keeps it near the pin
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  require {$driver ne "NULL" && [string match slice_out_* [[$driver getInst] getName]]} "no buffer drives [get_full_name $net]"
  [$driver getInst] setPlacementStatus NONE
  incr buffered
}
puts "macros: $buffered slice outputs buffered at their pins"

write_db $out/4_macros.odb
