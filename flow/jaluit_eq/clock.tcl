# Slice clock balance
#
# Compare each slice's register arrival, its pin's arrival plus the latency inside the slice, with the mean
# arrival at the spine's registers. The tree builder sees the slice's clock pin as one sink and does not add
# the slice's own insertion delay (1.43 ns at slow on the routed slice), so the slices' registers came out
# 0.38 to 0.43 ns before the spine's. Each slice that is early by more than half a buffer gets delay buffers
# ahead of its clock pin, in the spine beside the pin. The ECO stage measures again on extracted wires.
set slice_latency [string trim [read [open $::env(SLICE_LATENCY_FILE)]]]
set buffer_delay 0.1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slice_offsets {slice_latency label} {
  set spine_mean [mean_clock_arrival clk slow]
  set offsets {}
  foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set pin_arrival [pin_clock_arrival [get_pins $inst_name/clk] slow]
    set offset [expr {$pin_arrival + $slice_latency - $spine_mean}]
    dict set offsets $inst_name $offset
    puts [format "clock: %s %s pin at %.3f ns, registers at %.3f ns, %+.3f ns from the spine's mean %.3f ns" \
      $inst_name $label $pin_arrival [expr {$pin_arrival + $slice_latency}] $offset $spine_mean]
  }
  return $offsets
}

set plan {}
dict for {inst_name offset} [slice_offsets $slice_latency "before"] {
  lappend plan $inst_name [expr {max(0, int(round(-$offset / $buffer_delay)))}]
}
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
  puts "clock: $inst_name gets $count delay buffers"
}
detailed_placement
estimate_parasitics -placement

set worst 0.0
dict for {inst_name offset} [slice_offsets $slice_latency "after"] {
  set worst [expr {max($worst, abs($offset))}]
}
require {$worst < 0.15} "slice registers more than 0.15 ns from the spine's mean clock arrival"
