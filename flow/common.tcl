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
