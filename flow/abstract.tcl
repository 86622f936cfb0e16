# Slice abstract
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/abstract_views.tcl
set corner $::env(CORNER)
set odb $::env(ABSTRACT_ODB)
set views $::env(ABSTRACT_DIR)

# Load one corner only, so that each view keeps its own clock-to-output
read_stdcell_corner $corner
foreach lib $::env([string toupper $corner]_MACRO_LIBS) {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# Propagate the clock once the database holds a tree
set has_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set has_tree 1
    break
  }
}
set ::clock_tree_built $has_tree

# Read the constraints without the clock pin's driving cell, which the top's tree takes over
read_sdc_without_clock_driver $::env(FUNC_SDC)
source $platform/setRC.tcl

# Leave the scan enable free, so that the views carry its setup and hold for the top's shift mode
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/$design/routing.tcl

# Time the routed slice on its extracted wires with the corner's capacitance scale, an earlier one on
# placement estimates at nominal capacitance
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  set corner_spef [file rootname $odb]_$corner.spef
  if {![file exists $corner_spef]} {
    set corner_spef [dict get [write_corner_spefs $spef] $corner]
  }
  read_spef $corner_spef
  puts "abstract: wires from $corner_spef"
} else {
  estimate_parasitics -placement
  puts "abstract: wires estimated from placement"
}

write_timing_model -library_name tap_slice_$corner $views/tap_slice_$corner.lib
puts "abstract: $views/tap_slice_$corner.lib, clock tree [expr {$has_tree ? {propagated} : {ideal}}]"

# Record the mean clock arrival at the registers from the clock net's first loads, which the top's tree allows
# for. A buf_8 of the top's tree drives the pin, so its slew is set for this measure only, after the view.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set load_sum 0.0
set clock_net [[$block findBTerm clk] getNet]
set loads [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"]
foreach pin $loads {
  set load_sum [expr {$load_sum + [pin_clock_arrival $pin]}]
}
set latency [expr {[mean_clock_arrival clk] - $load_sum / [llength $loads]}]
set channel [open $views/tap_slice_$corner.latency w]
puts $channel [format %.4f $latency]
close $channel
puts [format "abstract: mean register clock arrival %.3f ns after the clock pin's %d loads" $latency [llength $loads]]

# Give the view's clock tree paths the mean latency. The top's tree builder balances a block's clock pin
# to its latest register, and registers that the ECO clocks later for useful skew put that at 2.57 ns
# against a mean of 1.22 ns, which pushed the spine's registers 0.8 ns later.
set_clock_tree_paths $views/tap_slice_$corner.lib $latency

# Write the physical abstract once, with the pins' antenna figures, so that the top's antenna repair sees
# the gates behind each slice input and the driver behind each output
if {$corner eq "slow"} {
  write_abstract_with_antennas $views/tap_slice.lef
}
