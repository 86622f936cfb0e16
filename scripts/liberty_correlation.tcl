# Port figures of the flat top
set session correlation
source [file join [file dirname [info script]] sta_common.tcl]

# Take the one line of a constraint file that a pattern matches
proc constraint_value {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline -line $pattern $text]
  if {[llength $found] != 2} {
    fail "$file has [expr {[llength $found] / 2}] lines matching $pattern, not one"
  }
  return [lindex $found 1]
}

# Session settings
set corner [setting CORRELATION_CORNER slow]
if {$corner ni {slow fast}} {
  fail "CORRELATION_CORNER is $corner, not slow or fast"
}
set out [setting CORRELATION_OUT build/flat_corr/$corner]
set top_dir [setting CORRELATION_TOP_DIR build/jaluit_eq]
set slice_dir [setting CORRELATION_SLICE_DIR build/tap_slice]
file mkdir $out
puts "correlation: $corner corner, top from $top_dir, slices from $slice_dir, results in $out"

# Input files
set libs [kit_libs $corner]
set top_netlist $top_dir/final.v
set slice_netlist $slice_dir/final.v
set top_spef $top_dir/final_$corner.spef
set slice_spef $slice_dir/final_$corner.spef
set func_sdc [setting CORRELATION_FUNC_SDC constraints/jaluit_eq.func.sdc]
set interface_sdc [file join [file dirname $func_sdc] jaluit_eq.interface.sdc]
require_files [concat $libs [list $top_netlist $slice_netlist $top_spef $slice_spef $func_sdc $interface_sdc]]

# Take the period, the inputs' driving cell and the outputs' load from the top's constraints
set period [constraint_value $func_sdc {^set period ([0-9.]+)$}]
set driver [constraint_value $interface_sdc {^set_driving_cell (-lib_cell \S+ -pin \S+) \[all_inputs\]$}]
set load [constraint_value $interface_sdc {^set_load ([0-9.]+) \[all_outputs\]$}]
puts "correlation: period $period ns, inputs driven by $driver, outputs loaded with $load pF"

# Link both levels flat
link_flat $libs $top_netlist $slice_netlist
puts "correlation: linked $top_netlist with $slice_netlist in [llength $instances] instances"

# Read the top's parasitics and then each slice's into its instance, and require them on every driver with loads
read_flat_parasitics $top_spef $slice_spef
check_annotation
puts "correlation: parasitics from $top_spef and $slice_spef on every loaded driver"

# Constrain as the abstract is written: propagated clock without a driving cell, no derates, no uncertainty,
# the scan enable free, the interface's driving cell on every other input
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_driving_cell {*}$driver $inputs
set_load $load [all_outputs]

# List port bits by name
proc bits {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set rows {}

# Measure the latest and earliest arrival at every output, from registers only
set_output_delay 0.0 -clock clk [all_outputs]
set outputs [bits [all_outputs]]
puts "correlation: measuring clock-to-output of [llength $outputs] output bits"
foreach bit $outputs {
  foreach side {max min} figure {clock_to_output clock_to_output_earliest} {
    set ends [find_timing_paths -to [get_ports $bit] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend rows [list $bit output $figure "" "" "no path"]
      continue
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      fail "output $bit is reached from port [get_full_name $start], not from a register"
    }
    set value [sta::time_sta_ui [$end data_arrival_time]]
    lappend rows [list $bit output $figure [format %.5f $value] [get_full_name $start] ok]
  }
}
unset_output_delay [all_outputs]

# Measure the setup and hold constraint of every input as write_timing_model defines them:
# setup = data arrival - capture clock arrival + setup time, hold = capture clock arrival - data arrival + hold time,
# from an input delay of zero, on the path of least slack
set_input_delay 0.0 -clock clk $inputs
set input_bits [bits $inputs]
puts "correlation: measuring setup and hold of [llength $input_bits] input bits"
foreach bit $input_bits {
  foreach side {max min} figure {setup hold} {
    set ends [find_timing_paths -from [get_ports $bit] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend rows [list $bit input $figure "" "" "no check"]
      continue
    }
    set end [lindex $ends 0]
    if {![$end is_check] && ![$end is_gated_clock]} {
      fail "the path of least slack from $bit ends at no register check"
    }
    set data [sta::time_sta_ui [$end data_arrival_time]]
    set clock [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set value [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
    lappend rows [list $bit input $figure [format %.5f $value] [get_full_name [get_property $end endpoint]] ok]
  }
}

# Write the figures of every bit
set channel [open $out/figures.csv w]
puts $channel "corner,bit,direction,figure,flat_ns,path_end,status"
foreach row $rows {
  puts $channel [join [concat $corner $row] ,]
}
close $channel
set channel [open $out/conditions.txt w]
puts $channel "period_ns $period"
puts $channel "load_pf $load"
puts $channel "top_netlist $top_netlist"
puts $channel "top_spef $top_spef"
puts $channel "slice_netlist $slice_netlist"
puts $channel "slice_spef $slice_spef"
close $channel
puts "correlation: wrote [llength $rows] figures to $out/figures.csv"
puts "correlation: PASS"
