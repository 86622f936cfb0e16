# Slice clock balance on the extracted wires of the routed top
#
# The tree stage balances each slice's registers against the spine's on placement estimates (clock.tcl).
# In the second pass, after routing, the slices' registers sat 0.37 to 0.48 ns before the spine's, where the
# tree stage had estimated 0.05 ns. Each slice whose registers are still early by more than half a buffer on
# the extracted wires gets more delay buffers ahead of its clock pin, in the spine beside the pin.
set slice_latency [string trim [read [open $::env(SLICE_LATENCY_FILE)]]]
set buffer_delay 0.1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_mean [mean_clock_arrival clk slow]
set plan {}
foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set offset [expr {[pin_clock_arrival [get_pins $inst_name/clk] slow] + $slice_latency - $spine_mean}]
  set count [expr {max(0, int(round(-$offset / $buffer_delay)))}]
  lappend plan $inst_name $count
  puts [format "eco: %s registers %+.3f ns from the spine's mean %.3f ns, %d delay buffers" \
    $inst_name $offset $spine_mean $count]
}
foreach {inst_name count} $plan {
  set pin [get_pins $inst_name/clk]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  set spine_y [expr {[[$iterm getInst] getOrient] eq "R0" ? $y - 5 * $dbu : $y + 5 * $dbu}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$spine_y / double($dbu)}]] \
      -buffer_name eco_clkdelay_${inst_name}_$index -net_name eco_clkdelay_net_${inst_name}_$index
  }
}
foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set offset [expr {[pin_clock_arrival [get_pins $inst_name/clk] slow] + $slice_latency - $spine_mean}]
  puts [format "eco: %s registers now %+.3f ns from the spine's mean, on estimates for the new nets" $inst_name $offset]
}
