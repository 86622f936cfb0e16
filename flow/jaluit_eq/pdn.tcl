# Top power grid
source $::env(FLOW_DIR)/common.tcl
load_stage $out/5_pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join cell and slice supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Set the TopMetal1 pitch so that one pair of straps falls in each channel between slices, centred in it.
# A strap 3 um from a slice's obstruction was left out over the upper row, whose supply then floated.
set channel_start [expr {[[[sta::sta_to_db_inst [get_cells u_slice0]] getBBox] xMax] / double($dbu)}]
set channel_end [expr {[[[sta::sta_to_db_inst [get_cells u_slice1]] getBBox] xMin] / double($dbu)}]
set pitch 75.6
set pair_offset [expr {fmod(($channel_start + $channel_end) / 2.0 - 8.5, $pitch)}]

# Rails, TopMetal1 straps over the spine and channels, TopMetal2 across the die as supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 14.0 -pitch $pitch -offset $pair_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 32.8 -pitch $pitch -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Land TopMetal2 on the slices' TopMetal1 supply pins
define_pdn_grid -name slices -macro -cells tap_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen

# Keep the supply pins on TopMetal2 only, since the rails that end on the die edge become pins too
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        odb::dbBox_destroy $box
      }
    }
    if {[llength [$pin getBoxes]] == 0} {
      odb::dbBPin_destroy $pin
    }
  }
  require {[llength [[$block findBTerm $net] getBPins]] > 0} "$net has no TopMetal2 pin"
}

# Stop on a floating supply
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/6_pdn.odb
