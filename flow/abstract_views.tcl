# Abstract views of a level

# Read the kit's cells of one corner
proc read_stdcell_corner {corner} {
  global platform
  set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$name.lib
}

# Read the constraints without the clock pin's driving cell, which write_timing_model would count into every
# clock arc of the views (0.30 ns at slow for a buf_4). The tree of the level above drives the pin. No command
# removes a driving cell once set, so the constraints are read through this filter.
proc read_sdc_without_clock_driver {sdc} {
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
  read_sdc $sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}

# Give both clock tree paths of a timing view the same latency
proc set_clock_tree_paths {lib latency} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set value [format %.5f $latency]
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+("\);)}
  set count [regsub -all $pattern $text "\\1$value\\2$value\\3" text]
  require {$count == 2} "both clock tree paths in $lib"
  set channel [open $lib w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: clock tree paths of the view set to $value ns"
}

# Write the physical abstract, then add the pins' antenna figures, which write_abstract_lef leaves out
proc write_abstract_with_antennas {lef} {
  write_abstract_lef -bloat_occupied_layers $lef
  puts "abstract: $lef"
  set ::env(ABSTRACT_LEF) $lef
  exec openroad -python -exit $::env(FLOW_DIR)/abstract_antenna.py >@ stdout 2>@ stderr
}
