# Flat sessions of both levels

# Name the top's slice instances
set instances {u_slice0 u_slice1 u_slice2 u_slice3}

# Take a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop the session with a failed verdict
proc fail {message} {
  global session
  puts "$session: $message"
  puts "$session: FAIL"
  exit 1
}

# Stop on an input file that is missing or unreadable
proc require_files {files} {
  foreach file $files {
    if {![file isfile $file] || ![file readable $file]} {
      fail "missing file $file"
    }
  }
}

# Name the standard cells' corner, which also names sign-off's parasitics
proc stdcell_corner {corner} {
  return [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
}

# Find the kit's views of the standard cells and the SRAM at a corner
proc kit_libs {corner} {
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
  set sram_views [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
  return [list $platform/lib/sg13g2_stdcell_[stdcell_corner $corner].lib \
    $sram_views/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib]
}

# Run a read command in the caller's frame with its messages echoed, stop on an error or on a name that
# matches nothing, and return the messages
proc read_checked {what script mismatch} {
  sta::redirect_string_begin
  set read_error [catch {uplevel 1 $script} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$read_error} {
    fail "cannot read $what: $message"
  }
  if {[regexp {not found} $messages]} {
    fail $mismatch
  }
  return $messages
}

# Read the views and link the top with the slice netlist in every slice instance
proc link_flat {libs top_netlist slice_netlist} {
  global instances
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design -no_black_boxes jaluit_eq
  if {abs([sta::time_sta_ui 1e-9] - 1.0) > 1e-6} {
    fail "the session's time unit is not 1 ns"
  }
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "tap_slice" || ![get_property $cell is_hierarchical]} {
      fail "$instance is not a linked instance of the slice netlist"
    }
  }
}

# Read the parasitics of the top, then of each slice instance into it, and return the slice pins that the
# top leaves open. The order matters, because reading a top net again would drop the slice parts joined to
# it at the slice pins.
proc read_flat_parasitics {top_spef slice_spef} {
  global instances
  set messages [read_checked "the parasitics" {
    read_spef $top_spef
    foreach instance $instances {
      read_spef -path $instance $slice_spef
    }
  } "the parasitics name pins or nets that the netlists do not have"]

  # Accept a slice port node only where the top leaves the port open
  set open_ports {}
  foreach {line net} [regexp -all -inline {\S+ not connected to net (\S+)\.} $messages] {
    set pin [get_pins -quiet $net]
    if {[llength $pin] != 1 || [$pin net] ne "NULL"} {
      fail "the parasitics do not match the netlists: $line"
    }
    lappend open_ports $net
  }
  return $open_ports
}

# Require parasitics on every driver that has a load, and on every load of a driver, and return the number
# of drivers without loads
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
          count listing partial]} {
    fail "cannot read the parasitic annotation report: [string range $annotation 0 200]"
  }
  if {[llength $listing] != $count} {
    fail "the parasitic annotation report lists [llength $listing] of $count unannotated drivers"
  }
  set unloaded 0
  foreach name $listing {
    set edges [[lindex [[get_pins $name] vertices] 0] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {$loaded} {
      fail "driver $name has no parasitics"
    }
    incr unloaded
  }
  if {$partial > 0} {
    fail "$partial drivers reach only part of their loads through the parasitics"
  }
  return $unloaded
}
