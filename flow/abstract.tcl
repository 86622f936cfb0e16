# Slice abstract
source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)

# Load one corner only, so that each view keeps its own clock-to-output
set lib_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$lib_corner.lib
foreach lib $::env([string toupper $corner]_MACRO_LIBS) {
  read_liberty $lib
}
read_db $out/7_place.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/$design/routing.tcl
estimate_parasitics -placement

# Model the clock port without its driving cell, which would add its delay to every arc
set_drive 0 [get_ports clk]

write_timing_model -library_name tap_slice_$corner $out/tap_slice_$corner.lib
puts "abstract: $out/tap_slice_$corner.lib"

# Write the physical abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/tap_slice.lef
  puts "abstract: $out/tap_slice.lef"
}
