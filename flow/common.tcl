# Common session setup

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

# Read the timing views of both corners
proc read_views {} {
  global platform
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach lib $::env(SLOW_MACRO_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_MACRO_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Wire capacitance of each corner as sign-off extracts it: 1.12 times nominal at slow, 0.88 at fast.
# At nominal capacitance the routed slice read 0.45 ns better setup than sign-off did.
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Set the platform's layer and wire resistance and capacitance again for both corners of the flow, with their scales
proc scale_corner_rc {} {
  global platform corner_cap_scale
  set channel [open $platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  foreach corner {slow fast} {
    set scale [dict get $corner_cap_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
      set args [lrange $line 1 end]
      set index [lsearch -exact $args -capacitance]
      if {$index >= 0} {
        lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $scale}]
      }
      [lindex $line 0] {*}$args -corner $corner
    }
  }
}

# Write one copy of a SPEF for each corner, with its capacitance scale in the unit line, as sign-off does
proc write_corner_spefs {spef} {
  global corner_cap_scale
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set files {}
  dict for {corner scale} $corner_cap_scale {
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    require {$count == 1} "one capacitance unit line of 1 PF in $spef"
    set name [file rootname $spef]_$corner.spef
    set channel [open $name w]
    puts -nonewline $channel $scaled
    close $channel
    dict set files $corner $name
  }
  return $files
}

# Open the checkpoint of the previous stage with its views and constraints
proc load_stage {odb} {
  global platform
  read_views
  read_db $odb

  # Read the constraints and stop on one that matches nothing
  sta::redirect_string_begin
  read_sdc $::env(FUNC_SDC)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  require {![regexp {not found} $messages]} "a constraint in $::env(FUNC_SDC) matches nothing"
  source $platform/setRC.tcl
  scale_corner_rc

  # Repair to a tighter slew than the kit's 2.5 ns, so that weak gates get buffers on long wires:
  # such gates (1.3 to 1.8 ns of slew) took over a nanosecond on the slice's worst paths after routing
  set_max_transition 0.9 [current_design]

  # Leave the scan enable free, so that repair buffers its net and times the shift paths too
  unset_case_analysis [get_ports scan_en]
  time_scan_enable_for_hold
}

# With the scan enable free, the flow would time it for setup within the functional clock, where sign-off
# holds it by case analysis. Sign-off times its setup in the shift mode at 40 ns (scripts/scan_enable_timing.tcl
# and the shift constraints), so the flow times it for hold only. At the slice's global route its 66 endpoints
# had been the worst of the functional setup paths (-1.145 ns), and repair had spent its moves on them.
proc time_scan_enable_for_hold {} {
  set_false_path -setup -from [get_ports scan_en]
}

# Read the constraints again once the tree is built, so that port budgets count from the registers' mean arrival
proc reload_constraints_after_tree {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  time_scan_enable_for_hold
}

# Clock arrival at a pin at one corner, midway between early and late as sign-off's mean clock arrival takes it
proc pin_clock_arrival {pin {corner ""}} {
  sta::worst_slack_cmd max
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  if {$corner eq ""} {
    set corner [lindex [dict keys $times] 0]
  }
  return [sta::time_sta_ui [dict get $times $corner]]
}

# Registers on port paths of the functional mode: those that an input other than the clock reaches, or
# that reach an output, with the scan enable held at 0 as in that mode. On the routed slice of run rel3
# this gave the 529 port registers that sign-off counted.
proc port_registers {} {
  set_case_analysis 0 [get_ports scan_en]
  set inputs {}
  foreach port [all_inputs] {
    if {[llength [get_clocks -quiet [get_name $port]]] == 0} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne "" && [string match sg13g2_*df* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne "" && [string match sg13g2_*df* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  unset_case_analysis [get_ports scan_en]
  time_scan_enable_for_hold
  return $registers
}

# Print the worst slacks of a stage
proc report_stage_slack {stage} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns at slow, hold WNS %.3f ns at fast, %.3f ns at slow" $stage \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] min]}]]
}

# Remove strings of three or more rebuffer cells in series.
# Setup repair can keep adding buffers to one side branch until that branch is the critical path.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set depth 1
    set current $inst
    while {$depth < 3} {
      set driver [[[$current findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match rebuffer* [[$driver getInst] getName]]} break
      set current [$driver getInst]
      incr depth
    }
    if {$depth >= 3} {
      lappend chained [$inst getName]
    }
  }

  # Remove the chained buffers and their drivers in the chain; an empty list would strip every buffer
  set names {}
  foreach name $chained {
    set current [$block findInst $name]
    while {$current ne "NULL" && [string match rebuffer* [$current getName]]} {
      lappend names [$current getName]
      set driver [[[$current findITerm A] getNet] getFirstOutput]
      set current [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
  }
  set names [lsort -unique $names]
  puts "repair: removing [llength $names] rebuffer cells in chains"
  if {[llength $names]} {
    remove_buffers {*}[lmap name $names {get_cells $name}]
  }
}

# Stop on an unconstrained port or endpoint
proc require_constrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  require {![regexp {Warning} $messages]} "unconstrained ports or endpoints"
}

# Fail the stage on a missing or empty result
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "check failed: $message"
  }
}
