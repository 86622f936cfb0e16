# Scan enable timing in shift mode
set level $::env(SCAN_LEVEL)
set corner $::env(SCAN_CORNER)
set slice_dir $::env(SLICE_DIR)
set top_dir $::env(TOP_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lib_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set side [dict get {slow max fast min} $corner]
puts "scan_en: $level in shift mode at the $corner corner"

# Read the cells and the routed netlists, the top with its four slices flat
read_liberty $platform/lib/sg13g2_stdcell_$lib_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_verilog $slice_dir/final.v
if {$level eq "jaluit_eq"} {
  read_verilog $top_dir/final.v
}
link_design $level

# Read the extracted wires of the corner
if {$level eq "jaluit_eq"} {
  read_spef $top_dir/final_$corner.spef
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance $slice_dir/final_$corner.spef
  }
} else {
  read_spef $slice_dir/final_$corner.spef
}

# Read the shift constraints with the clock tree propagated
set sdc constraints/$level.shift.sdc
if {[info exists ::env(SCAN_SDC)]} {
  set sdc $::env(SCAN_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Count the scan enable's timed endpoints, scan flops and clock gates, and the worst slack
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set enables [concat [get_pins -of_objects $flops -filter "lib_pin_name == SCE"] \
  [get_pins -of_objects $gates -filter "lib_pin_name == SCE"]]
set timed 0
set worst 1e30
foreach pin $enables {
  set slack [get_property $pin [dict get {max slack_max min slack_min} $side]]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr timed
    set worst [expr {min($worst, $slack)}]
  }
}
report_checks -from [get_ports scan_en] -path_delay $side -format full_clock_expanded
puts [format "scan_en: %d of %d scan enable pins timed (%d scan flops, %d clock gates), worst %s slack %s ns" \
  $timed [llength $enables] [llength $flops] [llength $gates] [dict get {max setup min hold} $side] \
  [expr {$timed ? [format %.3f $worst] : "none"}]]

# Fail where a pin is left untimed or misses
if {$timed == 0 || $timed < [llength $enables] || $worst < 0} {
  puts "scan_en: FAIL"
  exit 1
}
puts "scan_en: PASS"
