# Slice pin placement
source $::env(FLOW_DIR)/common.tcl
load_stage $out/4_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]

set layers {Metal2 Metal4}
set end_gap 19.2
set halo 10.0

# Find the stretches of the south edge that no SRAM covers
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
}
set free {}
set start $end_gap
foreach span [lsort -real -index 0 $blocked] {
  lassign $span low high
  if {$low > $start} {
    lappend free [list $start $low]
  }
  set start [expr {max($start, $high)}]
}
if {$start < $width - $end_gap} {
  lappend free [list $start [expr {$width - $end_gap}]]
}

# Spread every port in order over the free stretches at the widest pitch that fits
set ports {}
foreach pattern {{chain_lane_i chain_sample_i*} {err_valid_i err_lane_i err_real_i* err_imag_i*}
    {psum_real0_o* psum_imag0_o* psum_real1_o* psum_imag1_o*} {cfg_* rst_n clk scan_en scan_in* scan_out* slice_index*}
    {chain_lane_o chain_sample_o*}} {
  lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set length 0.0
foreach span $free {
  set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
}
set pitch [expr {floor($length / [llength $ports] / 0.48) * 0.48}]
puts [format "pins: %d ports over %.0f um of free edge, pitch %.2f um" [llength $ports] $length $pitch]
set index 0
foreach span $free {
  lassign $span low high
  set x [expr {ceil($low / 0.48) * 0.48}]
  while {$x <= $high && $index < [llength $ports]} {
    place_pin -pin_name [lindex $ports $index] -layer [lindex $layers [expr {$index % 2}]] \
      -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
}

# Stop on a port left without a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  require {[$bterm getFirstPinPlacementStatus] ne "NONE"} "[$bterm getName] has no pin"
}

write_db $out/5_pins.odb
