# Slice port budgets at the top
#
# The slice is built against the setup budgets of its functional constraints: each output may take the
# budget's delay outside the slice, counted from the mean clock arrival at the slice's registers, and each
# input must arrive within it. The top's paths through a slice port are timed end to end from the slice's view,
# so a path with total slack can still take more than its budget outside the slice (run rel8: u_slice1
# psum_real0_o at 5.175 ns against 5.0). Each slice port pin therefore gets the budget as a constraint of its
# own, counted from the instance's clock pin plus the slice's latency to its registers:
#   outputs: an input delay of period - setup uncertainty - budget + latency at the pin, which the top's loads
#            must meet by the capture edge;
#   inputs:  an output delay of period - setup uncertainty - budget - latency at the pin, which the top's
#            drivers must reach.
# Inputs are taken at the pin, ahead of the slice's port buffer, which flat timing counts inside the slice.
# Setup only: the hold budgets (0.0 ns) stay with the top's hold repair and flat timing.

# Read the -max budgets and the setup uncertainty of the slice's functional constraints, and the files of the
# constraints' own folder that they source, with every other command left out
proc slice_budgets {sdc} {
  set reader [interp create]
  $reader eval [list set folder [file dirname [file normalize $sdc]]]
  $reader eval {
    set budgets {}
    set uncertainty {}
    proc unknown {args} {}
    rename source tcl_source
    proc source {file} {
      global folder
      if {[file dirname [file normalize $file]] eq $folder} {
        uplevel #0 [list tcl_source $file]
      }
    }
    proc set_clock_uncertainty {args} {
      global uncertainty
      set index [lsearch -exact $args -setup]
      if {$index >= 0} {
        set uncertainty [lindex $args [expr {$index + 1}]]
      }
    }
    proc record {direction args} {
      global budgets
      set index [lsearch -exact $args -max]
      if {$index >= 0} {
        lappend budgets [list $direction [lindex $args [expr {$index + 1}]] [lindex $args end]]
      }
    }
    proc set_input_delay {args} { record input {*}$args }
    proc set_output_delay {args} { record output {*}$args }
    proc get_ports {patterns} { return $patterns }
    proc at_mean_arrival {clock} { return {} }
  }
  $reader eval [list source $sdc]
  set budgets [$reader eval {set budgets}]
  set uncertainty [$reader eval {set uncertainty}]
  interp delete $reader
  if {![llength $budgets] || $uncertainty eq ""} {
    error "budgets: no budget or no setup uncertainty in $sdc"
  }
  return [list $uncertainty $budgets]
}

proc constrain_slice_budgets {} {
  set sdc [file join [file dirname $::env(FUNC_SDC)] tap_slice.func.sdc]
  set latency [string trim [read [open $::env(SLICE_LATENCY_FILE)]]]
  set clock [get_clocks clk]
  set period [get_property $clock period]
  lassign [slice_budgets $sdc] uncertainty budgets
  set count 0
  set starts {}
  set ends {}
  foreach budget $budgets {
    lassign $budget direction value patterns
    foreach instance [get_cells -filter "ref_name == tap_slice" *] {
      set name [get_full_name $instance]
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $name/$pattern]
      }
      if {![llength $pins]} {
        error "budgets: no pin of $name matches $patterns"
      }
      set reference [list -clock clk -reference_pin [get_pins $name/clk]]
      if {$direction eq "output"} {
        set_input_delay {*}$reference -max [expr {$period - $uncertainty - $value + $latency}] $pins
        lappend starts {*}$pins
      } else {
        set_output_delay {*}$reference -max [expr {$period - $uncertainty - $value - $latency}] $pins
        lappend ends {*}$pins
      }
      incr count [llength $pins]
    }
  }

  # A hop from one slice straight into the next would count both slices' budgets and no register: the hop
  # is timed from the first slice's registers through the view of the next, as before
  set_false_path -setup -from $starts -to $ends
  puts "budgets: $count slice port pins constrained to the slice's setup budgets"
}
constrain_slice_budgets
