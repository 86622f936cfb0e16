# Top abstract
source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set odb $::env(ABSTRACT_ODB)
set views $::env(ABSTRACT_DIR)

# Load one corner only, with the slice's view of the same corner, as sign-off reads the slices
set lib_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set slice_lib $::env(SLICE_ABSTRACT_DIR)/tap_slice_$corner.lib
set spef [file rootname $odb]_$corner.spef
foreach file [list $odb $slice_lib $spef] {
  require {[file isfile $file]} "$file exists"
}
read_liberty $platform/lib/sg13g2_stdcell_$lib_corner.lib
read_liberty $slice_lib
read_db $odb
set slices [llength [get_cells -filter "ref_name == tap_slice" *]]
require {$slices == 4} "four tap_slice instances in $odb"
puts "abstract: $odb with $slices slices timed by $slice_lib"

# Read the constraints without the clock pin's driving cell, which write_timing_model would count into every
# clock arc. The chip's tree drives the pin.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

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
set channel [open $views/jaluit_eq_$corner.lib]
set text [read $channel]
close $channel
set value [format %.5f $latency]
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+("\);)}
set count [regsub -all $pattern $text "\\1$value\\2$value\\3" text]
require {$count == 2} "both clock tree paths in $views/jaluit_eq_$corner.lib"
set channel [open $views/jaluit_eq_$corner.lib w]
puts -nonewline $channel $text
close $channel
puts "abstract: clock tree paths of the view set to $value ns"

# Write the physical abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/jaluit_eq.lef
  puts "abstract: $views/jaluit_eq.lef"

  # Add the pins' antenna figures, which write_abstract_lef leaves out
  set ::env(ABSTRACT_LEF) $views/jaluit_eq.lef
  exec openroad -python -exit $::env(FLOW_DIR)/abstract_antenna.py >@ stdout 2>@ stderr
}
