# Slice clock balance on routed wires

# Delay the clock pin of each slice that is early against the spine's registers. The tree builder balances on
# placement estimates, which put the long branches to the slice pins 0.1 to 0.5 ns slower than their routes,
# so after routing the slices' registers sat up to 0.4 ns before the spine's.
set slice_latency [string trim [read [open $::env(SLICE_LATENCY_FILE)]]]
set buffer_delay 0.1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_mean [mean_clock_arrival clk slow]
set plan {}
foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set offset [expr {[get_property [get_pins $inst_name/clk] arrival_max_rise] + $slice_latency - $spine_mean}]
  set count [expr {max(0, int(round(-$offset / $buffer_delay)))}]
  lappend plan $inst_name $count
  puts [format "clock: %s registers %+.3f ns from the spine's mean %.3f ns, %d delay buffers" \
    $inst_name $offset $spine_mean $count]
}

# Place the delay buffers in the spine row beside each pin, once every slice is measured, because timing
# cannot be read inside incremental routing. Legalize first, because the first insertion of a session crashed
# the placer when no detailed placement had run.
global_route -start_incremental
detailed_placement
foreach {inst_name count} $plan {
  set pin [get_pins $inst_name/clk]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  set spine_y [expr {[[$iterm getInst] getOrient] eq "R0" ? $y - 5 * $dbu : $y + 5 * $dbu}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$spine_y / double($dbu)}]] \
      -buffer_name clkdelay_${inst_name}_$index -net_name clkdelay_net_${inst_name}_$index
  }
}
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Report the balance after the change
set spine_mean [mean_clock_arrival clk slow]
foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set offset [expr {[get_property [get_pins $inst_name/clk] arrival_max_rise] + $slice_latency - $spine_mean}]
  puts [format "clock: %s registers now %+.3f ns from the spine's mean %.3f ns" $inst_name $offset $spine_mean]
}
