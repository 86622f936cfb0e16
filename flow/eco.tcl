# Timing ECO on the routed database
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
set ::clock_tree_built 1
# The stage runs twice, the second time on the first pass's database, because the full reroute moves paths
# by up to 0.2 ns against the estimates that the first pass repaired on
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "10_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "11_eco"}]
load_stage $out/$input.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set reports $out/reports

# Time the routed wires, extracted in a session of its own
exec env EXTRACT_ODB=$out/$input.odb EXTRACT_SPEF=$out/$input.spef \
  openroad -exit -no_init $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
set spefs [write_corner_spefs $out/$input.spef]
read_spef -corner slow [dict get $spefs slow]
read_spef -corner fast [dict get $spefs fast]
report_stage_slack "eco before repair"

# Note every cell's place and master, so that only changed cells move and only their nets are rerouted
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Take the fillers out, to give room to new and larger cells
remove_fillers

# After a functional ECO on a released database, the cells of that database stay as they are: only new cells
# are sized, legalized and moved, and only the nets of new cells are routed again, on incremental global routes.
# ECO_FROZEN_CELLS names the file that lists the released database's cells.
set frozen {}
if {[info exists ::env(ECO_FROZEN_CELLS)]} {
  set channel [open $::env(ECO_FROZEN_CELLS)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set frozen $name 1
    }
  }
  close $channel
  puts "eco: [dict size $frozen] cells of the released database kept in place and size"
  global_route -start_incremental
}

proc is_frozen {cell} {
  return [dict exists $::frozen [[sta::sta_to_db_inst $cell] getName]]
}

# The level's own clock balance on the extracted wires, where it has one. Legalize before inserting: the
# placer crashed on the first buffer insertion of a session that had run no detailed placement (SIGFPE in
# pointOffMacro).
if {[file exists $::env(FLOW_DIR)/$design/eco_clock.tcl] && [dict size $frozen] == 0} {
  detailed_placement
  source $::env(FLOW_DIR)/$design/eco_clock.tcl
  detailed_placement
}

# The resizer cannot run on the routed database: reading the nets it changes from global routes it stopped on
# a net in the top row of cells (RSZ-0074, its route found to one of two pins), and with placement estimates
# for them beside the extracted wires it stopped with EST-0104. So this stage sizes by itself, on the extracted
# wires, which stay valid for a net whose driver changes size: on each path within the margin, every driver of
# the kit's sized families whose stage, cell and wire, takes more than a threshold moves one size up. Clock tree
# cells and clock gates are left alone.
# Sign-off's slow corner takes 12% more wire capacitance than this nominal extraction, which read 0.45 ns
# worse on the slice, and its fast corner 12% less, so both repairs keep a margin.
proc next_size {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${base}_*] {
    if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $size} {
      lappend sizes $other
    }
  }
  if {[llength $sizes] == 0} {
    return ""
  }
  return ${base}_[lindex [lsort -integer $sizes] 0]
}

proc register_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# Driver pins of the paths within a margin whose stage takes more than a threshold, each with its stage's delay
# (cell and wire, from the previous point's arrival to the next input's) and its path's slack. The first point
# of a register's path is its output, whose stage counts from its clock pin: the launching register was never
# sized while this began at the second point, and one such register, a scan flop of size 1, drove 137 fF of
# wire in 0.92 ns on the slice's worst path of run rel3. Clock tree cells and clock gates are left alone.
# The paths are read out first, because timing the clock pins frees the path objects.
proc slow_stages {margin threshold} {
  set paths {}
  foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set points {}
    foreach point [get_property $path points] {
      lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    lappend paths [list [get_property $path slack] $points]
  }
  set stages {}
  foreach entry $paths {
    lassign $entry slack points
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
      set pin [lindex $points $index 0]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} continue
      set name [get_full_name $inst]
      if {[regexp {^(clkbuf|clkleaf|clksplit|delaybuf|clkgate_delay|clkdelay|eco_clkdelay|eco_skew)} $name]} continue
      set master [get_property $inst ref_name]
      if {[string match sg13g2_*lgcp* $master]} continue
      set next [lindex $points [expr {$index + 1}] 1]
      if {$index > 0} {
        set stage [expr {$next - [lindex $points [expr {$index - 1}] 1]}]
      } elseif {[string match sg13g2_*df* $master]} {
        set stage [expr {$next - [pin_clock_arrival [register_pin $inst CLK] slow]}]
      } else {
        continue
      }
      if {$stage < $threshold} continue
      set pin_name [get_full_name $pin]
      if {![dict exists $stages $pin_name] || [lindex [dict get $stages $pin_name] 1] < $stage} {
        dict set stages $pin_name [list $pin $stage $slack]
      }
    }
  }
  return $stages
}

proc upsize_round {margin threshold} {
  set chosen {}
  dict for {pin_name entry} [slow_stages $margin $threshold] {
    set inst [get_cells -of_objects [lindex $entry 0]]
    set name [get_full_name $inst]
    if {[dict exists $chosen $name] || [is_frozen $inst]} continue
    set bigger [next_size [get_property $inst ref_name]]
    if {$bigger ne ""} {
      dict set chosen $name $bigger
    }
  }
  dict for {name bigger} $chosen {
    set cell [get_cells $name]
    lappend ::size_changes $name [get_property $cell ref_name]
    replace_cell $cell [lindex [get_lib_cells $bigger] 0]
  }
  return [dict size $chosen]
}

# Worst setup slack at slow from the paths themselves: after buffer insertion the scene's worst slack read
# -7.48 ns where the worst path had -1.21
proc worst_setup {} {
  set path [lindex [find_timing_paths -corner slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

# One round of sizing, taken back when it leaves the worst setup slack worse: a larger cell loads the stage
# before it, and on the top of run rel3 the first pass's rounds took it from -0.777 to -0.980 ns.
proc sizing_round {} {
  set before [worst_setup]
  set ::size_changes {}
  set count [expr {[upsize_round 0.45 0.3] + [upsize_round 1.0 0.6]}]
  if {[worst_setup] < $before - 0.002} {
    foreach {master name} [lreverse $::size_changes] {
      replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
    }
    puts [format "eco: %d size changes taken back, setup WNS %.3f ns against %.3f before" $count [worst_setup] $before]
    return 0
  }
  return $count
}

# Input pins on a net, antenna diodes aside
proc signal_loads {net} {
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
      lappend loads $load
    }
  }
  return $loads
}

proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Loads of a slow stage that have slack to spare, such as the scan input of the next register in a chain
# 154 um away on the slice's worst path of run rel3, go behind a buffer beside the driver, so that the
# critical load sees less wire.
proc isolate_side_loads {margin threshold reserve min_distance} {
  set count 0
  dict for {pin_name entry} [slow_stages $margin $threshold] {
    lassign $entry pin stage slack
    set net [get_nets -of_objects $pin]
    set loads [signal_loads $net]
    lassign [pin_location $pin] x y
    set side {}
    set far 0
    foreach load $loads {
      set load_slack [get_property $load slack_max]
      if {$load_slack > $slack + $reserve && $load_slack > 0.5 && $load_slack < 1e6} {
        lappend side $load
        lassign [pin_location $load] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $min_distance} {
          set far 1
        }
      }
    }
    if {!$far || [llength $side] == [llength $loads]} continue
    # Size the buffer to the side loads' spread: a buf_2 that took five reset loads of the slice drove 0.46 pF
    # after the reroute in 0.84 ns (1.43 ns of slew), and the reset path missed setup by 0.46 ns in run rel4.
    set xs [list $x]
    set ys [list $y]
    foreach load $side {
      lassign [pin_location $load] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set buffer_cell [expr {$spread > 150 ? "sg13g2_buf_8" : ($spread > 50 ? "sg13g2_buf_4" : "sg13g2_buf_2")}]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $side -location [pin_location $pin] \
      -buffer_name eco_side_$::eco_buffers -net_name eco_side_net_$::eco_buffers
    incr ::eco_buffers
    incr count
  }
  return $count
}

# A slow stage whose driver has no larger size (o21ai_1 and the like, 0.75 ns into 60 fF on the same path)
# gets a buffer beside it that drives the wire.
proc buffer_weak_drivers {margin threshold min_cap min_register_cap} {
  set count 0
  set corner [sta::find_scene slow]
  dict for {pin_name entry} [slow_stages $margin $threshold] {
    lassign $entry pin stage slack
    # Logic gates of size 1 or 2 only: a buffer of the largest size would get a smaller one after it, round
    # after round
    # A register at its largest size counts from a larger load: a window register of size 1 drove eight
    # multipliers' inputs, 230 fF, in 1.27 ns on the slice's worst path after the first pass of run rel4.
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[next_size $master] ne "" || ![regexp {_[12]$} $master]} continue
    if {[regexp {^sg13g2_(buf|inv|dly|dlygate|antenna|tie)} $master]} continue
    set register [regexp {^sg13g2_s?df} $master]
    set buffer_cell [expr {$register ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    # Once for each driver: the net keeps its extracted capacitance after the change, and a second round
    # would string buffers one after another (3 to 8 a round in the first trial)
    set pin_name [get_full_name $pin]
    if {[dict exists $::buffered_drivers $pin_name]} continue
    set net [get_nets -of_objects $pin]
    if {[$net capacitance $corner max] < ($register ? $min_register_cap : $min_cap)} continue
    dict set ::buffered_drivers $pin_name 1
    # Antenna diodes stay on the driver's net: behind the buffer, sta read them as endpoints at -7.48 ns
    set loads [signal_loads $net]
    if {[llength $loads] == 0} continue
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location [pin_location $pin] \
      -buffer_name eco_drive_$::eco_buffers -net_name eco_drive_net_$::eco_buffers
    incr ::eco_buffers
    incr count
  }
  return $count
}

# Legalize the new and resized cells around the unchanged ones, which stay where they are
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[dict exists $::before $name] && [lindex [dict get $::before $name] 2] eq [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Where a new or larger cell finds no room among the locked ones (DPL-0036 on the top's second pass of run
  # rel4, two cells), every cell is legalized again, free; the full reroute below follows either way
  if {[catch {detailed_placement} message]} {
    if {[dict size $::frozen] > 0} {
      error "eco: legalizing the new cells around the released ones failed ($message)"
    }
    puts "eco: legalizing around locked cells failed ($message); legalizing every cell"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    return
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Delay cells that hold no longer needs, on paths that miss setup, go one size down at a time while every
# path through them keeps the hold margin. After the first pass of run rel4 the slice's reset paths from
# rst_n carried three delay cells of 0.67 to 0.88 ns at slow, from hold repair at the earlier stages, and
# missed setup by up to 0.62 ns.
proc trim_delay_cells {margin hold_margin} {
  set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set cells {}
  foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match sg13g2_dlygate4sd* [get_property $cell ref_name]] && ![is_frozen $cell]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $cells] {
    set cell [get_cells $name]
    while 1 {
      set master [get_property $cell ref_name]
      set index [lsearch -exact $ladder $master]
      if {$index < 0 || $index == [llength $ladder] - 1} break
      replace_cell $cell [lindex [get_lib_cells [lindex $ladder [expr {$index + 1}]]] 0]
      if {[get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min] < $hold_margin} {
        replace_cell $cell [lindex [get_lib_cells $master] 0]
        break
      }
      incr count
    }
  }
  return $count
}
puts [format "eco: %d delay cells one size down, worst setup path %.3f ns" [trim_delay_cells 0.15 0.1] [worst_setup]]

# Very slow stages get a wider margin. A string of buf_1 repeaters on slice_index (0.6 to 1.5 ns a stage)
# went from within budget to -0.19 ns after the full reroute.
set sized 0
set eco_buffers 0
set buffered_drivers {}
for {set round 1} {$round <= 6} {incr round} {
  set isolated [isolate_side_loads 0.45 0.3 0.8 20]
  set count [sizing_round]
  incr sized $count
  set driven [buffer_weak_drivers 0.45 0.4 20e-15 120e-15]
  puts [format "eco sizing round %d, %d side loads buffered, %d cells one size up, %d weak drivers buffered: worst setup path %.3f ns" \
    $round $isolated $count $driven [worst_setup]]
  if {$isolated + $count + $driven == 0} break
}

# Size up the drivers of macro inputs whose slew comes near the SRAM's 0.6 ns limit. A repair buffer at
# the end of a long wire to a data input read 0.629 ns at sign-off.
proc upsize_macro_drivers {max_slew} {
  set chosen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin slew_max] < $max_slew} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set bigger [next_size [get_property $cell ref_name]]
        if {$bigger ne "" && ![dict exists $chosen $name] && ![is_frozen $cell]} {
          dict set chosen $name $bigger
        }
      }
    }
  }
  dict for {name bigger} $chosen {
    replace_cell [get_cells $name] [lindex [get_lib_cells $bigger] 0]
  }
  return [dict size $chosen]
}

for {set round 1} {$round <= 3} {incr round} {
  set count [upsize_macro_drivers 0.3]
  incr sized $count
  puts "eco slew round $round: $count drivers of macro inputs one size up"
  if {$count == 0} break
}

# A macro input whose slew stays high gets a buffer of its own beside the pin. The SRAM's slew limit is
# lower at the faster corners (0.595 ns at slow, 0.476 at typical, 0.38 at fast), and in run rel3 an address
# pin read 0.577, 0.517 and 0.458 ns after the reroute, where this stage had looked only at 0.4 ns at slow.
# At 0.3 ns at slow the fast corner's slew stays under its limit.
proc buffer_macro_inputs {max_slew min_setup} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_* [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin slew_max] < $max_slew} continue
      if {[get_property $pin slack_max] < $min_setup} continue
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [pin_location $pin] -buffer_name eco_pin_$::eco_buffers -net_name eco_pin_net_$::eco_buffers
      incr ::eco_buffers
      incr count
    }
  }
  return $count
}
puts "eco: [buffer_macro_inputs 0.3 0.5] macro inputs buffered at the pin"

# Buffer register outputs whose load comes near the kit's 300 fF. The window registers drive the taps, the
# store and the chain, and two of them read 338 fF at sign-off after the full reroute. From 250 fF, one
# window register still read 361.6 fF after the second pass of run rel4, so the stage starts at 200 fF.
set load_buffers 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*"] {
  if {[string match spare_* [get_full_name $cell]]} continue
  set pin [register_pin $cell Q]
  set net [get_nets -of_objects $pin]
  if {[$net capacitance [sta::find_scene slow] max] < 0.2e-12} continue
  set loads [signal_loads $net]
  if {[llength $loads] == 0} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [pin_location $pin] \
    -buffer_name eco_load_$load_buffers -net_name eco_load_net_$load_buffers
  incr load_buffers
}
report_stage_slack "eco after $load_buffers buffers on register outputs"

# Delay the clock of registers that still miss setup where their own outputs have slack. On the slice, sizing
# stopped at -0.83 ns with the window-to-product paths at their largest cells, while the product registers'
# outputs had 5.4 ns to spare. A register keeps the hold margin of its data input at the fast corner.
proc delay_capture_clocks {buffer_cell target launch_reserve hold_reserve max_buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set endpoints {}
  foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend endpoints [get_property $path endpoint]
  }
  set groups {}
  foreach pin $endpoints {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
    if {[dict exists $::skew_buffers $name] && [dict get $::skew_buffers $name] >= $max_buffers} continue
    set clock_pin [register_pin $cell CLK]
    set launch [get_property [register_pin $cell Q] slack_max]
    set hold [get_property $pin slack_min]
    if {$launch - 0.15 < $launch_reserve || $hold < $hold_reserve} continue
    set limit [expr {[dict exists $::port_registers $name] ? $::port_skew_func : $::port_skew_shift}]
    set added [expr {[dict exists $::skew_buffers $name] ? [dict get $::skew_buffers $name] : 0}]
    if {[pin_clock_arrival $clock_pin slow] + ($added + 2) * $::skew_step / 2 - $::mean_arrival > $limit} continue
    dict lappend groups [get_nets -of_objects $clock_pin] [list $name $clock_pin]
    dict set ::skew_cells $name $cell
  }
  dict for {net members} $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member name clock_pin
      lappend pins $clock_pin
      lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      dict incr ::skew_buffers $name
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins \
      -location [list [expr {$sum_x / double($count * $dbu)}] [expr {$sum_y / double($count * $dbu)}]] \
      -buffer_name eco_skew_$::skew_count -net_name eco_skew_net_$::skew_count
    incr ::skew_count
  }
  return [dict size $groups]
}

# Every register keeps its clock within sign-off's port skew of the mean arrival: 0.5 ns for the port
# registers of the functional mode and 1.2 ns for every other register, which in the shift mode is a chain's
# port register. A new buffer is counted at 0.2 ns, its delay with wires at slow, before it goes in, and each
# limit keeps a margin for the reroute. The buffers that this pass added are timed without their wires,
# which the reroute adds later, so each counts half a step more. In run rel3 the stage checked only the
# arrival before each buffer, against 0.85 ns for every register, and a product register came out at
# 0.986 ns in the functional mode and a chain register at 1.233 ns in the shift mode.
# A register's own outputs keep 0.35 ns of setup beyond a buffer's estimate: with 0.6 ns, the top's one
# failing endpoint of run rel3 (vectoring stage 7, -0.146 ns) was left alone, its outputs at 0.55 ns.
# The second pass times extracted wires and moves less in its reroute, so there they keep 0.2 ns: the
# same endpoint stood at -0.042 ns after the first pass of a trial, its outputs at 0.39 ns.
set launch_reserve [expr {$input eq "10_route" ? 0.35 : 0.2}]
set port_registers [port_registers]
puts "eco: [dict size $port_registers] port registers in the functional mode"
set port_skew_func 0.38
set port_skew_shift 1.0
set skew_step 0.2
set skew_buffers {}
set skew_cells {}
set skew_count 0
for {set round 1} {$round <= 12} {incr round} {
  set mean_arrival [mean_clock_arrival clk slow]
  set count [delay_capture_clocks sg13g2_buf_2 0.15 $launch_reserve 0.12 12]
  report_stage_slack "eco skew round $round, $count clock delay buffers"
  if {$count == 0} break
}
dict for {name count} $skew_buffers {
  set cell [dict get $skew_cells $name]
  puts [format "eco: %s clock %d buffers later, setup slack %.3f ns in and %.3f ns out" $name $count \
    [get_property [register_pin $cell D] slack_max] [get_property [register_pin $cell Q] slack_max]]
}

legalize_changed

# Hold: a delay cell ahead of each endpoint that misses hold at either corner, in rounds. The margin of 0.1 ns,
# 0.15 ns at scan inputs, covers the delayed clocks above, whose new nets are timed without wires until the
# reroute (-0.08 ns at fast after it, and -0.025 ns at a scan input with 0.1 ns).
# The larger delay cell goes where a register's clock was delayed above and its scan input misses by more.
set hold_cells 0
for {set round 1} {$round <= 4} {incr round} {
  set misses {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 500 -endpoint_path_count 1 \
        -slack_max 0.15] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
          dict set misses $name $slack
        }
      }
    }
  }
  # Keep setup: a delay cell takes up to 0.4 ns at slow. Scan inputs keep the wider margin.
  dict for {name slack} $misses {
    if {[get_property [get_pins $name] slack_max] < 0.5 || ($slack >= 0.1 && ![string match */SCD $name])} {
      dict unset misses $name
    }
  }
  if {[dict size $misses] == 0} break
  dict for {name slack} $misses {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    set cell [expr {$slack < -0.15 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
    incr hold_cells
  }
  report_stage_slack "eco hold round $round, [dict size $misses] delay cells"
}
report_stage_slack "eco after $sized size changes and $hold_cells hold cells, new nets unextracted"

# Legalize the new and resized cells around the unchanged ones
legalize_changed
check_placement

# Route every signal net again on fresh global routes. Rerouting only the 166 nets of changed cells inside the
# routed slice detoured them around the other nets' wires (11 mm more wire, one 107 um net routed at 1,122 um),
# and the slice went from -1.584 ns to -2.336 ns after this stage.
set rerouted 0
if {[dict size $frozen] > 0} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets of new cells rerouted"
  global_route -end_incremental -congestion_report_file $reports/congestion_$output.rpt -allow_congestion
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: $rerouted nets rerouted"
  global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_$output.rpt -allow_congestion \
    -critical_nets_percentage 10
}

# Route the new wires in detail, fill and repair antennas
route_eco_pass eco $reports $output

write_db $out/$output.odb
