# Flat timing of both levels
set session flat
source [file join [file dirname [info script]] sta_common.tcl]

# Keep the finite numbers of a list of property values
proc finite {values} {
  set numbers {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend numbers $value
    }
  }
  return $numbers
}

# Read one property of every pin of a list
proc pin_values {pins properties} {
  set values {}
  foreach pin $pins {
    foreach property $properties {
      lappend values [get_property $pin $property]
    }
  }
  return [finite $values]
}

# Format a time for a table, or a blank where there is none
proc number {value blank digits} {
  if {$value eq ""} {
    return $blank
  }
  return [format %.${digits}f $value]
}

# Session settings
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
if {$mode ni {func shift}} {
  fail "FLAT_MODE is $mode, not func or shift"
}
if {$corner ni {slow fast}} {
  fail "FLAT_CORNER is $corner, not slow or fast"
}
set check [dict get {slow setup fast hold} $corner]
set side [dict get {slow max fast min} $corner]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
set ideal_clock [expr {[setting FLAT_IDEAL_CLOCK 0] eq "1"}]
file mkdir $out
puts "flat: $mode mode, $corner corner, $check, results in $out"

# Input files
lassign [kit_libs $corner] stdcell_lib sram_lib
set stdcell_lib [setting FLAT_STDCELL_LIB $stdcell_lib]
set sram_lib [setting FLAT_SRAM_LIB $sram_lib]
# Read the netlists and parasitics that sign-off extracted from each level's layout, one corner's at a time
set signoff_dir [setting FLAT_SIGNOFF_DIR build/signoff]
set top_signoff [setting FLAT_TOP_SIGNOFF $signoff_dir/jaluit_eq]
set top_netlist [setting FLAT_TOP_NETLIST $top_signoff/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $signoff_dir/tap_slice/layout/final.v]
set spef_name [stdcell_corner $corner].spef
set top_spef [setting FLAT_TOP_SPEF $top_signoff/parasitics/$spef_name]
set slice_spef [setting FLAT_SLICE_SPEF $signoff_dir/tap_slice/parasitics/$spef_name]
set top_sdc [setting FLAT_TOP_SDC constraints/jaluit_eq.$mode.sdc]
set slice_sdc [setting FLAT_SLICE_SDC constraints/tap_slice.$mode.sdc]
set inputs [list $stdcell_lib $sram_lib $top_netlist $slice_netlist $top_sdc $slice_sdc]
if {!$no_spef} {
  lappend inputs $top_spef $slice_spef
}
require_files $inputs

# Read the slice budgets from its SDC of the mode and the files it sources
set budget_lines {}
set ignored {
  {^source \S+/sdc\.tcl$}
  {^set outside \[at_mean_arrival \S+\]$}
  {^(set_timing_derate|set_case_analysis|set_driving_cell|set_load|set_max_fanout) }
}
proc read_budgets {file} {
  global budget_lines ignored slice_period slice_clock clock_port setup_uncertainty hold_uncertainty
  require_files [list $file]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set skip 0
    foreach pattern $ignored {
      if {[regexp $pattern $line]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      read_budgets [file join [file dirname $file] $name]
    } elseif {[regexp {^set period ([0-9.]+)$} $line -> value]} {
      set slice_period $value
    } elseif {[regexp {^create_clock -name (\S+) -period \$period \[get_ports (\S+)\]$} $line -> slice_clock clock_port]} {
      continue
    } elseif {[regexp {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks \S+\]$} $line -> value]} {
      set setup_uncertainty $value
    } elseif {[regexp {^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks \S+\]$} $line -> value]} {
      set hold_uncertainty $value
    } elseif {[regexp {^set_multicycle_path -(setup|hold) [12] -from \[get_ports slice_index\*\]$} $line]} {
      # The top ties slice_index, so no flat path starts there and the slice's multicycle has nothing to time
      # (make targets checks the ties)
      continue
    } elseif {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \[get_ports (\{[^\}]*\}|[^\s\]]+)\]$} \
                $line -> direction delay_side value patterns]} {
      lappend budget_lines [list $direction $delay_side $value [string trim $patterns "{}"] "[file tail $file] line $number"]
    } else {
      fail "cannot parse line $number of $file: $line"
    }
  }
}
read_budgets $slice_sdc
foreach name {slice_period slice_clock clock_port setup_uncertainty hold_uncertainty} {
  if {![info exists $name]} {
    fail "$slice_sdc gives no [string map {_ " "} $name]"
  }
}
puts "flat: [llength $budget_lines] budget lines from $slice_sdc"

# Read the views of the corner and link both levels
link_flat [list $stdcell_lib $sram_lib] $top_netlist $slice_netlist
puts "flat: linked $top_netlist with the slice netlist in [llength $instances] instances"

# Read the parasitics of the top and then of each slice instance
if {$no_spef} {
  set parasitics "DEVELOPMENT RUN WITHOUT PARASITICS (FLAT_NO_SPEF=1), NOT A SIGN-OFF FIGURE"
  puts "flat: $parasitics"
} else {
  set parasitics "parasitics from $top_spef and $slice_spef"
  foreach net [read_flat_parasitics $top_spef $slice_spef] {
    puts "flat: $net is open at the top, so its parasitics end at the slice port"
  }

  # Require parasitics on every driver that has a load, and on every load of a driver
  set unloaded [check_annotation]
  puts "flat: every loaded driver has parasitics to all its loads, $unloaded drivers without loads have none"
}

# Read the top constraints with the clock propagated, so that port delays count from the mean register arrival
set ::clock_tree_built 1
set clock_model "clock propagated"
if {$ideal_clock} {
  set ::clock_tree_built 0
  set clock_model "DEVELOPMENT RUN WITH AN IDEAL CLOCK (FLAT_IDEAL_CLOCK=1), NOT A SIGN-OFF FIGURE"
  puts "flat: $clock_model"
}
read_checked $top_sdc {read_sdc $top_sdc} "a constraint in $top_sdc matches nothing"
set clock [get_clocks -quiet $slice_clock]
if {[llength $clock] != 1} {
  fail "the flat design has no clock $slice_clock"
}
set period [get_property $clock period]
if {abs($period - $slice_period) > 1e-6} {
  fail "the slice budgets are for a period of $slice_period ns, the flat clock has $period ns"
}
puts "flat: read $top_sdc, period $period ns"

# Measure the clock arrival at every register, midway between early and late
set groups [concat top $instances]
foreach group $groups {
  dict set latencies $group {}
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  # Spare flops have their clock tied off until an ECO uses them
  if {[regexp {^(u_slice[0-3]/)?spare_} $name]} continue
  set group top
  regexp {^(u_slice[0-3])/} $name -> group
  set arrivals [pin_values [list $pin] {arrival_min_rise arrival_max_rise}]
  if {[llength $arrivals] != 2} {
    fail "register clock pin $name has no clock arrival"
  }
  # Count an ideal clock as arriving at zero, as its checks do, whatever the tree buffers would add
  if {![$clock is_propagated]} {
    set arrivals {0.0 0.0}
  }
  dict lappend latencies $group [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
}
set figures {}
set clock_lines {}
set all {}
foreach group $groups {
  set values [dict get $latencies $group]
  if {![llength $values]} {
    fail "$group has no registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set mean_arrival $group $mean
  lappend figures [format "FIGURE flat_%s_%s_clock_%s_min %.4f" $mode $corner $group [tcl::mathfunc::min {*}$values]]
  lappend figures [format "FIGURE flat_%s_%s_clock_%s_max %.4f" $mode $corner $group [tcl::mathfunc::max {*}$values]]
  lappend figures [format "FIGURE flat_%s_%s_clock_%s_mean %.4f" $mode $corner $group $mean]
  lappend figures [format "FIGURE flat_%s_%s_clock_%s_registers %d" $mode $corner $group [llength $values]]
  lappend clock_lines [format "%-9s %9d %9.3f %9.3f %9.3f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  lappend all {*}$values
}
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
lappend figures [format "FIGURE flat_%s_%s_clock_skew %.4f" $mode $corner $skew]

# Report the worst paths and the slack of the whole design
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
lappend figures [format "FIGURE flat_%s_%s_%s_wns %.4f" $mode $corner $check $worst]
lappend figures [format "FIGURE flat_%s_%s_%s_tns %.4f" $mode $corner $check $total]
report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew capacitance input_pin} \
  -digits 3 > $out/$check.rpt

# Give each slice port bit its budgets, a later line replacing an earlier one as in SDC
set directions {}
foreach pin [get_pins -of_objects [get_cells u_slice0]] {
  regexp {^u_slice0/(.*)$} [get_full_name $pin] -> bit
  dict set directions $bit [get_property $pin direction]
}
set budgets {}
foreach line $budget_lines {
  lassign $line direction delay_side value patterns source
  foreach pattern $patterns {
    set matched 0
    dict for {bit bit_direction} $directions {
      regsub {\[\d+\]$} $bit {} port
      if {[string match $pattern $bit] || [string match $pattern $port]} {
        if {$bit_direction ne $direction} {
          fail "$source gives the $bit_direction $bit an $direction delay"
        }
        dict set budgets $bit $delay_side $value
        dict set budget_lines_of $bit $delay_side [list $source $patterns]
        set matched 1
      }
    }
    if {!$matched} {
      fail "$source: $pattern matches no slice port"
    }
  }
}

# Measure every port but the clock
set shift_ports {scan_in scan_out rst_n scan_en}
set checked {}
dict for {bit bit_direction} $directions {
  regsub {\[\d+\]$} $bit {} port
  if {$port eq $clock_port} {
    continue
  }
  if {![dict exists $budgets $bit $side]} {
    fail "slice port $bit has no -$side budget in $slice_sdc"
  }
  lappend checked $bit
}

# Measure every port bit of every instance against its budget
puts "flat: measuring [llength $checked] port bits in each of [llength $instances] instances"
set uncertainty [expr {$check eq "setup" ? $setup_uncertainty : $hold_uncertainty}]
set rows {}
foreach instance $instances {
  set m [dict get $mean_arrival $instance]
  foreach bit $checked {
    set direction [dict get $directions $bit]
    set budget [dict get $budgets $bit $side]
    set inside {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$bit]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
        lappend inside $pin
      }
    }
    set outside_delay ""
    set slack ""
    set status ok

    # Take an input at its loads inside the slice
    if {$direction eq "input"} {
      if {![llength $inside]} {
        set status "no load"
      } elseif {[sta::pin_sim_logic_value [lindex $inside 0]] in {0 1}} {
        set status "constant [sta::pin_sim_logic_value [lindex $inside 0]]"
      } else {
        set arrivals [pin_values $inside [list arrival_${side}_rise arrival_${side}_fall]]
        set slacks [pin_values $inside [list slack_${side}_rise slack_${side}_fall]]
        if {![llength $arrivals] || ![llength $slacks]} {
          set status unconstrained
        } else {
          set arrival [tcl::mathfunc::$side {*}$arrivals]
          set outside_delay [expr {$arrival - $m}]
          set slack [tcl::mathfunc::min {*}$slacks]
        }
      }

    # Take an output at its driver inside the slice, through the loads outside it
    } else {
      if {[llength $inside] != 1} {
        set status "[llength $inside] drivers"
      } elseif {[sta::pin_sim_logic_value [lindex $inside 0]] in {0 1}} {
        set status "constant [sta::pin_sim_logic_value [lindex $inside 0]]"
      } else {
        set driver [lindex $inside 0]
        set loads {}
        set edges [[lindex [$driver vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
          set load [[$edges next] to_pin]
          if {![string match $instance/* [get_full_name $load]]} {
            lappend loads $load
          }
        }
        $edges finish
        set outside_delays {}
        set slacks {}
        foreach edge {rise fall} {
          set arrival [pin_values [list $driver] arrival_${side}_$edge]
          set edge_slacks [pin_values $loads slack_${side}_$edge]
          if {![llength $arrival] || ![llength $edge_slacks]} {
            continue
          }
          set edge_slack [tcl::mathfunc::min {*}$edge_slacks]
          lappend slacks $edge_slack
          if {$check eq "setup"} {
            set required [expr {$arrival + $edge_slack}]
            lappend outside_delays [expr {$period + $m - $uncertainty - $required}]
          } else {
            set required [expr {$arrival - $edge_slack}]
            lappend outside_delays [expr {$m + $uncertainty - $required}]
          }
        }
        if {![llength $loads]} {
          set status "no load"
        } elseif {![llength $slacks]} {
          set status unconstrained
        } else {
          set outside_delay [tcl::mathfunc::[expr {$check eq "setup" ? "max" : "min"}] {*}$outside_delays]
          set slack [tcl::mathfunc::min {*}$slacks]
        }
      }
    }

    # Compare with the budget, which bounds the outside delay from above for setup and from below for hold.
    # Allow 0.1 ps of rounding, because OpenSTA keeps times in single precision and a port wired straight
    # to a top port meets its budget exactly.
    set margin ""
    if {$outside_delay ne ""} {
      set margin [expr {$check eq "setup" ? $budget - $outside_delay : $outside_delay - $budget}]
      if {$margin < -1e-4} {
        set status MISS
      }
    }

    # List a functional port in scan shift as a figure only.
    # Every scan flop takes its scan input then, but OpenSTA still times the functional data pins.
    regsub {\[\d+\]$} $bit {} port
    if {$mode eq "shift" && $port ni $shift_ports && ($status in {ok MISS unconstrained})} {
      set status "figure only"
    }
    lappend rows [list $instance $bit $direction $budget $outside_delay $margin $slack $status]
  }
}

# Write the per-bit table, with the SDC line and port group of each budget
set csv [open $out/ports.csv w]
puts $csv "mode,corner,check,instance,port,bit,direction,port_group,budget_ns,budget_source,flat_outside_delay_ns,margin_ns,flat_slack_ns,status"
foreach row $rows {
  lassign $row instance bit direction budget outside_delay margin slack status
  regsub {\[\d+\]$} $bit {} port
  lassign [dict get $budget_lines_of $bit $side] source patterns
  set numbers {}
  foreach value [list $outside_delay $margin $slack] {
    lappend numbers [number $value "" 4]
  }
  puts $csv [join [list $mode $corner $check $instance $port $bit $direction $patterns $budget $source {*}$numbers $status] ,]
}
close $csv
puts "flat: wrote [llength $rows] port bits to $out/ports.csv"

# Gather one row per instance and port bus, with the bit of least margin
set buses {}
foreach row $rows {
  lassign $row instance bit direction budget outside_delay margin slack status
  regsub {\[\d+\]$} $bit {} port
  set key [list $instance $port]
  if {![dict exists $buses $key]} {
    dict set buses $key [list $budget "" "" "" $bit $status 0]
  }
  lassign [dict get $buses $key] bus_budget bus_outside bus_margin bus_slack worst_bit bus_status misses
  if {$status eq "MISS"} {
    incr misses
  }
  if {$slack ne "" && ($bus_slack eq "" || $slack < $bus_slack)} {
    set bus_slack $slack
  }
  if {$status ni {ok MISS}} {
    set bus_status $status
    set worst_bit $bit
  } elseif {$bus_status in {ok MISS} && $margin ne "" && ($bus_margin eq "" || $margin < $bus_margin)} {
    lassign [list $budget $outside_delay $margin $bit $status] bus_budget bus_outside bus_margin worst_bit bus_status
  }
  dict set buses $key [list $bus_budget $bus_outside $bus_margin $bus_slack $worst_bit $bus_status $misses]
}

# Write the table of the mode and corner
set table [open $out/ports.txt w]
set title "Slice port budgets in the flat design, $mode mode, $corner corner, $check"
puts $table $title
puts $table [string repeat = [string length $title]]
puts $table $parasitics
puts $table $clock_model
puts $table [format "M is the mean clock arrival at the instance's own registers, T = %.3f ns, U = %.3f ns." \
  $period $uncertainty]
if {$check eq "setup"} {
  puts $table "Input: outside delay = max arrival at the pin - M, at most the -max budget."
  puts $table "Output: outside delay = T + M - U - required time at the pin, at most the -max budget."
} else {
  puts $table "Input: outside delay = min arrival at the pin - M, at least the -min budget."
  puts $table "Output: outside delay = M + U - hold required time at the pin, at least the -min budget."
}
puts $table "An input is timed at its loads inside the slice and an output at its driver inside the slice,"
puts $table "so the wire inside the slice counts as outside. Margin is the room left to the budget."
puts $table ""
set header [format "%-9s %-16s %9s %22s %9s %13s  %-20s %s" instance port "budget ns" "flat outside delay ns" \
  "margin ns" "flat slack ns" "worst bit" status]
puts $table $header
puts $table [string repeat - [string length $header]]
set misses {}
foreach key [lsort -dictionary [dict keys $buses]] {
  lassign $key instance port
  lassign [dict get $buses $key] budget outside_delay margin slack worst_bit status count
  set numbers {}
  foreach value [list $outside_delay $margin $slack] {
    lappend numbers [number $value - 3]
  }
  if {$status eq "MISS"} {
    set status "over budget in $count [expr {$count == 1 ? "bit" : "bits"}]"
  }
  puts $table [format "%-9s %-16s %9.3f %22s %9s %13s  %-20s %s" $instance $port $budget {*}$numbers $worst_bit $status]
  if {$count > 0 || ($status ni {ok "no load" "figure only"} && ![string match constant* $status])} {
    lappend misses [format "MISS %s %s %s, worst bit %s, outside delay %s ns, budget %.3f ns, margin %s ns" \
      $instance $port $status $worst_bit [lindex $numbers 0] $budget [lindex $numbers 1]]
  }
}
puts $table ""
puts $table "Clock arrival at the registers, each midway between its early and late arrival"
set header [format "%-9s %9s %9s %9s %9s" group registers "min ns" "max ns" "mean ns"]
puts $table $header
puts $table [string repeat - [string length $header]]
puts $table [join $clock_lines "\n"]
puts $table [format "Skew over all registers %.3f ns" $skew]
puts $table ""
puts $table [format "Flat %s WNS %.3f ns, TNS %.3f ns" $check $worst $total]
close $table

# Write the figures and the verdict
lappend figures [format "FIGURE flat_%s_%s_port_misses %d" $mode $corner [llength $misses]]
lappend figures [format "FIGURE flat_%s_%s_development %d" $mode $corner [expr {$no_spef || $ideal_clock}]]
set channel [open $out/figures.txt w]
puts $channel [join $figures "\n"]
close $channel
set channel [open $out/ports.txt]
puts -nonewline [read $channel]
close $channel
puts [join $figures "\n"]
foreach miss $misses {
  puts "flat: $miss"
}
if {$worst < 0} {
  puts [format "flat: NEGATIVE flat %s WNS %.3f ns, TNS %.3f ns" $check $worst $total]
}
if {[llength $misses] || $worst < 0} {
  puts "flat: FAIL"
  exit 1
}
puts "flat: PASS"
