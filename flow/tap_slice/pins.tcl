# Slice pin placement
source $::env(FLOW_DIR)/common.tcl
load_stage $out/4_macros.odb
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]

# Alternate Metal2 and Metal4 along the south edge, one track group apart
set pitch 2.4
set end_gap 19.2
set layers {Metal2 Metal4}

# Place a group of ports from its west end
proc place_group {ports start} {
  global pitch layers
  set x $start
  set index 0
  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] \
      -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
}

# Chain input at the west end, chain output at the east end
set chain_in [get_ports {chain_lane_i chain_sample_i*}]
set chain_out [get_ports {chain_lane_o chain_sample_o*}]
place_group $chain_in $end_gap
place_group $chain_out [expr {$width - $end_gap - [llength $chain_out] * $pitch}]

# Partial sums at the middle, error west of them, control and test east
set errors [get_ports {err_valid_i err_lane_i err_real_i* err_imag_i*}]
set sums [get_ports {psum_real0_o* psum_imag0_o* psum_real1_o* psum_imag1_o*}]
set control [get_ports {cfg_* rst_n clk scan_en scan_in* scan_out* slice_index*}]
set sums_start [expr {round(($width - [llength $sums] * $pitch) / 2 / 0.48) * 0.48}]
place_group $errors [expr {$sums_start - ([llength $errors] + 2) * $pitch}]
place_group $sums $sums_start
place_group $control [expr {$sums_start + ([llength $sums] + 2) * $pitch}]

# Stop on a port left without a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  require {[$bterm getFirstPinPlacementStatus] ne "NONE"} "[$bterm getName] has no pin"
}

write_db $out/5_pins.odb
