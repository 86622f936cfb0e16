# Top abstract
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/abstract_views.tcl
set corner $::env(CORNER)
set odb $::env(ABSTRACT_ODB)
set views $::env(ABSTRACT_DIR)

# Load one corner only, with the slice's view of the same corner, as sign-off reads the slices
set slice_lib $::env(SLICE_ABSTRACT_DIR)/tap_slice_$corner.lib
set spef [file rootname $odb]_$corner.spef
foreach file [list $odb $slice_lib $spef] {
  require {[file isfile $file]} "$file exists"
}
read_stdcell_corner $corner
read_liberty $slice_lib
read_db $odb
set slices [llength [get_cells -filter "ref_name == tap_slice" *]]
require {$slices == 4} "four tap_slice instances in $odb"
puts "abstract: $odb with $slices slices timed by $slice_lib"

# Read the constraints without the clock pin's driving cell, which the chip's tree takes over
set ::clock_tree_built 1
read_sdc_without_clock_driver $::env(FUNC_SDC)

# Leave the scan enable free, so that the views carry its setup and hold and the scan ports' arcs for the
# chip's shift mode
unset_case_analysis [get_ports scan_en]

# Time the routed top on its extracted wires of the corner
read_spef $spef
puts "abstract: wires from $spef"
write_timing_model -library_name jaluit_eq_$corner $views/jaluit_eq_$corner.lib
puts "abstract: $views/jaluit_eq_$corner.lib"

# Measure the mean clock arrival at the top's own registers, from which the port budgets count
set latency [mean_clock_arrival clk]
require {$latency > 0} "a propagated clock at the top's registers"
puts [format "abstract: mean clock arrival at the top's registers %.3f ns after the clock pin" $latency]

# Give the view's clock tree paths that mean latency. write_timing_model takes the latest sink as it finds
# it, which here is a slice's clock pin without the slice's own tree, so its maximum came out below its
# minimum (1.246 against 1.974 ns at slow). A chip's tree then balances the pin to the mean register, and a
# tool with an ideal clock counts the budgets from it as sign-off does.
set_clock_tree_paths $views/jaluit_eq_$corner.lib $latency

# Write the physical abstract once, with the pins' antenna figures
if {$corner eq "slow"} {
  write_abstract_with_antennas $views/jaluit_eq.lef
}
