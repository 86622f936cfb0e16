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

  # Leave the scan enable free, so that repair buffers its net and times the shift paths too
  unset_case_analysis [get_ports scan_en]
}

# Read the constraints again once the tree is built, so that port budgets count from the registers' mean arrival
proc reload_constraints_after_tree {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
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
