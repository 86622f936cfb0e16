# SRAM placement
source $::env(FLOW_DIR)/common.tcl
load_stage $out/3_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set upper [sta::sta_to_db_inst [get_cells u_store/u_sram_low/u_macro]]
set lower [sta::sta_to_db_inst [get_cells u_store/u_sram_high/u_macro]]
set sram_width [expr {[[$upper getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$upper getMaster] getHeight] / double($dbu)}]
set halo 10.0
set row 3.78

# Count the SRAM nets that reach logic, and the store registers on them. Tied pins and the clock stay out.
set channel_nets 0
set store_registers {}
foreach sram [list $upper $lower] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set tied 0
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[string match sg13g2_tie* [$master getName]]} {
        set tied 1
      }
      if {[string match sg13g2_*df* [$master getName]]} {
        lappend store_registers [$other getInst]
      }
    }
    if {!$tied} {
      incr channel_nets
    }
  }
}
set store_registers [lsort -unique $store_registers]

# The channel must carry these nets on Metal3, the only long horizontal layer, at 0.42 um tracks. The channel
# opens only to the east, so every net leaves through its mouth. Global routing keeps 85% of Metal3 and the nets
# may take 60% of that, which leaves the rest to the store registers in the channel.
set tracks [expr {$channel_nets / 0.85 / 0.6}]
set needed [expr {ceil(($tracks * 0.42 + 2 * $halo) / $row) * $row}]

# Stack the pair at the chain-input end, the upper SRAM R0 against the core's north edge and the lower one MX
# against its south edge, so that both pin rows face the channel between them. A row strip left under the lower
# SRAM (42 um at a channel of the needed width) drew logic that could leave only east along the strip: two
# thirds of the slice's global-route overflow lay over the lower SRAM and in that strip, and the worst setup
# path crossed it three times.
set x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set upper_y [expr {$core_y + floor(($core_top - $sram_height - $core_y) / $row) * $row}]
set lower_y $core_y
set channel [expr {$upper_y - $lower_y - $sram_height}]
puts [format "macros: %d SRAM nets, %d store registers, channel %.2f um against %.2f um needed" \
  $channel_nets [llength $store_registers] $channel $needed]
require {$channel >= $needed} "the SRAM channel is narrower than its nets need"
place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0
place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX
puts [format "macros: SRAMs at x %.2f, y %.2f (R0) and %.2f (MX)" $x $upper_y $lower_y]

# Keep cells out of a halo round each SRAM
foreach sram [list $upper $lower] {
  $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $out/4_macros.odb
