# Slice clock balance

# Compare each slice's register arrival, its pin's arrival plus the latency inside the slice,
# with the mean arrival at the spine's registers, and stop when they are far apart
set slice_latency [string trim [read [open $::env(SLICE_LATENCY_FILE)]]]
set spine_mean [mean_clock_arrival clk slow]
set worst 0.0
foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin_arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
  set offset [expr {$pin_arrival + $slice_latency - $spine_mean}]
  set worst [expr {max($worst, abs($offset))}]
  puts [format "clock: %s pin at %.3f ns, registers at %.3f ns, %+.3f ns from the spine's mean %.3f ns" \
    $inst_name $pin_arrival [expr {$pin_arrival + $slice_latency}] $offset $spine_mean]
}
require {$worst < 0.3} "slice registers more than 0.3 ns from the spine's mean clock arrival"
