# Slice clock branches

# Each slice's registers sit one slice latency behind its clock pin, so the pins are fed by a trunk of their own
# straight from the clock port, and the spine's tree is delayed until its mean arrival matches the slices'.
# The tree builder cannot do this, because the slice abstract gives it no insertion delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set slice_latency [string trim [read [open $::env(SLICE_LATENCY_FILE)]]]
puts [format "clock: slice register latency %.3f ns behind its pin" $slice_latency]

# Find the clock port's net and the slice pins that were kept off the tree
set clock_net [[$block findBTerm clk] getNet]
set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tap_slice"} continue
  set inst
}]]

# Place the trunk buffer where the channel meets the spine, above the clock pin
set clock_pin [lindex [[[$block findBTerm clk] getBPins] 0] 0]
set pin_box [$clock_pin getBBox]
set lower_slice [[$block findInst u_slice3] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_y [expr {[$lower_slice yMax] + 2 * $dbu}]
set trunk [odb::dbInst_create $block $buffer_master clock_slice_trunk]
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $clock_net
set trunk_net [odb::dbNet_create $block clock_slice_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm X] connect $trunk_net

# Drive each slice pin from a branch buffer in the spine, just off the pin
foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set offset [expr {[string match *R180* [$inst getOrient]] ? 3 * $dbu : -6 * $dbu}]
  set branch [odb::dbInst_create $block $buffer_master clock_branch_$inst_name]
  $branch setLocation $pin_x [expr {$pin_y + $offset}]
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $trunk_net
  set branch_net [odb::dbNet_create $block clock_$inst_name]
  $branch_net setSigType CLOCK
  [$branch findITerm X] connect $branch_net
  $iterm connect $branch_net
}
global_connect
detailed_placement
estimate_parasitics -placement

# Report the slice pins' arrival against the spine's mean
proc slice_pin_arrivals {} {
  set arrivals {}
  foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend arrivals [expr {1e9 * [get_property [get_pins $inst_name/clk] arrival_max_rise]}]
  }
  return $arrivals
}
set pin_arrivals [slice_pin_arrivals]
set slice_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / 4.0 + $slice_latency}]
set spine_mean [mean_clock_arrival clk slow]
puts [format "clock: slice pins at %s ns, slice registers at %.3f ns, spine registers at %.3f ns" \
  [join [lmap a $pin_arrivals {format %.3f $a}] " "] $slice_mean $spine_mean]

# Delay the spine's tree, one buffer at a time at its root, until its mean reaches the slices'
set root_net $clock_net
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clock_slice_trunk"} {
    lappend root_loads [get_full_name [sta::db_to_sta_pin $iterm]]
  }
}
set added 0
while {$spine_mean < $slice_mean - 0.05 && $added < 20} {
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $root_loads] -net [get_nets [$clock_net getName]] \
    -location [list [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu) - 10 * ($added + 1)}]] \
    -buffer_name clock_spine_delay_$added -net_name clock_spine_delay_$added
  set root_loads [list clock_spine_delay_$added/A]
  incr added
  detailed_placement
  estimate_parasitics -placement
  set spine_mean [mean_clock_arrival clk slow]
}
puts [format "clock: %d delay buffers at the spine root, spine registers at %.3f ns, slices at %.3f ns" \
  $added $spine_mean $slice_mean]
