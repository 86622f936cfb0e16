# Functional ECO on the released database
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)
source $::env(FLOW_DIR)/$design/routing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports
file mkdir $reports

# Find cells by their netlist names, which the database keeps with escaped separators
set cells {}
set start_cells {}
foreach inst [$block getInsts] {
  dict set cells [string map {\\ ""} [$inst getName]] $inst
  lappend start_cells [$inst getName]
}
set channel [open $out/start_cells.txt w]
puts $channel [join $start_cells \n]
close $channel

proc cell_named {name} {
  if {![dict exists $::cells $name]} {
    error "eco: no cell $name in the database"
  }
  return [dict get $::cells $name]
}

# Note each released cell that the patch removes, as sign-off names it, for the frozen check's exceptions
set removed_cells {}
proc remove_cell {inst} {
  lappend ::removed_cells [string map {\\ "" / .} [$inst getName]]
  odb::dbInst_destroy $inst
}

proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

# Note every net whose connections change, for the dead-logic sweep
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# The net after a port's buffers and delay cells, where the logic reads it
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate|dly)} [[$inst getMaster] getName]]} break
    set next [[$inst findITerm X] getNet]
    if {$next eq "NULL"} break
    set net $next
  }
  return $net
}

# Note the pins of every signal net, so that each net whose pins change is repaired and routed again
proc net_pins {net} {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [$iterm getId]
  }
  return [list [lsort -integer $ids] [llength [$net getBTerms]]]
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Signal nets that are new or whose pins differ from the start, whichever step changed them
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $::start_pins $name] && [dict get $::start_pins $name] eq [net_pins $net]} continue
    lappend nets $net
  }
  return $nets
}

# Track the global routes of the nets that the patch changes, with the fill taken out
remove_fillers
global_route -start_incremental

# Resolve a reference of the patch to a net of the database
set new_nets {}
set tie_count 0
proc reference_net {reference} {
  lassign [split $reference :] kind name
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
    pin {
      set slash [string last / $name]
      set inst [cell_named [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_function_q_[$inst getId]]
        $iterm connect $net
        touch $net
      }
      return $net
    }
    port {
      return [port_net $name]
    }
    tie {
      set master [[ord::get_db] findMaster $name]
      set inst [odb::dbInst_create $::block $master eco_function_tie_$::tie_count]
      set net [odb::dbNet_create $::block eco_function_tie_net_$::tie_count]
      [$inst findITerm [expr {$name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
      lappend ::new_cells $inst
      incr ::tie_count
      return $net
    }
  }
  error "eco: cannot read reference $reference"
}

# Apply the patch in its order: new cells, their connections, rewired endpoints, flops added and removed
set new_cells {}
set new_flops {}
set clock_peers {}
set removed {}
set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set channel [open $::env(ECO_PATCH)]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if {$line eq "" || [string match #* $line]} continue
  set words [split $line " "]
  set operation [lindex $words 0]
  switch $operation {
    cell {
      lassign $words - name master_name
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      dict set cells $name $inst
      lappend new_cells $inst
    }
    flop {
      set name [lindex $words 1]
      set inst [odb::dbInst_create $block $flop_master [escaped $name]]
      dict set cells $name $inst
      lappend new_cells $inst
      lappend new_flops $name
    }
    clock {
      dict set clock_peers [lindex $words 1] [lrange $words 2 end]
    }
    connect -
    rewire {
      lassign $words - name pin reference
      set net [reference_net $reference]
      attach [[cell_named $name] findITerm $pin] $net
    }
    remove {
      lappend removed [lindex $words 1]
    }
    default {
      error "eco: cannot read patch line $line"
    }
  }
}
puts "eco: [llength $new_cells] cells and [llength $new_flops] flops added by the patch"

# Sweep logic that drives nothing any more, from the nets that lost a load
proc signal_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc sweep {} {
  set swept 0
  set worklist [dict keys $::touched]
  while {[llength $worklist] > 0} {
    set net [$::block findNet [lindex $worklist end]]
    set worklist [lrange $worklist 0 end-1]
    if {$net eq "NULL" || [signal_loads $net] > 0} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^sg13g2_(s?df|s?lgcp|dl)} $master]} continue
      set live 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [signal_loads [$iterm getNet]] > 0} {
          set live 1
        }
      }
      if {$live} continue
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        touch $other
        $iterm disconnect
        if {[$iterm isInputSignal]} {
          lappend worklist [$other getName]
        }
      }
      dict unset ::cells [string map {\\ ""} [$inst getName]]
      remove_cell $inst
      incr swept
    }
    # Antenna diodes on a dead net go with it
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        $iterm disconnect
        remove_cell $inst
        incr swept
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  return $swept
}

# Cut the inputs of each removed flop, so that the logic that fed only removed flops is swept first
set scan_nets {}
foreach name $removed {
  set inst [cell_named $name]
  dict set scan_nets $name [[$inst findITerm SCD] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}
set swept [sweep]

# Take each removed flop out of its chain: its scan path loads go to its scan input's net, or further back
# where that net was the output of a removed flop taken out before
set redirect {}
foreach name $removed {
  set inst [cell_named $name]
  set q_net [[$inst findITerm Q] getNet]
  set scan_net [dict get $scan_nets $name]
  while {[dict exists $redirect [$scan_net getName]]} {
    set scan_net [dict get $redirect [$scan_net getName]]
  }
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
      set load_master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "SCD" && ![regexp {^sg13g2_(buf|dlygate|antenna)} $load_master]} {
        error "eco: removed flop $name still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      attach $iterm $scan_net
    }
    foreach bterm [$q_net getBTerms] {
      error "eco: removed flop $name drives port [$bterm getName]"
    }
    touch $q_net
    [$inst findITerm Q] disconnect
    dict set redirect [$q_net getName] $scan_net
  }
  dict unset cells $name
  remove_cell $inst
}
incr swept [sweep]
puts "eco: $swept cells that drove nothing removed"
set channel [open $out/removed_cells.txt w]
puts $channel [join [lsort $removed_cells] \n]
close $channel

# Start each new cell at the mean of the placed pins on its nets, then let the new cells settle among themselves
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}
set positions {}
foreach inst $new_cells {
  dict set positions [$inst getName] {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $positions $other_name]} {
          set place [dict get $positions $other_name]
          if {$place eq ""} continue
          lassign $place x y
        } else {
          lassign [pin_xy $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  set place [dict get $positions [$inst getName]]
  if {$place eq ""} {
    error "eco: new cell [$inst getName] has no placed neighbour"
  }
  lassign $place x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Put each new flop into the chain of its nearest peer, just ahead of it, with that peer's scan enable
set flop_peer {}
foreach name $new_flops {
  set inst [cell_named $name]
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e30
  foreach peer_name [dict get $clock_peers $name] {
    if {![dict exists $cells $peer_name]} continue
    set peer [dict get $cells $peer_name]
    if {[$peer findITerm SCD] eq "NULL" || [[$peer findITerm SCD] getNet] eq "NULL"} continue
    lassign [$peer getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $peer
    }
  }
  if {$nearest eq ""} {
    error "eco: no chain peer for $name"
  }
  dict set flop_peer $name $nearest
  attach [$inst findITerm SCE] [[$nearest findITerm SCE] getNet]
  set chain_net [[$nearest findITerm SCD] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block eco_function_q_[$inst getId]]
    [$inst findITerm Q] connect $q_net
  }
  attach [$inst findITerm SCD] $chain_net
  attach [$nearest findITerm SCD] $q_net
  puts [format "eco: flop %s chained ahead of %s, %.1f um away" $name [$nearest getName] [expr {$best / double($dbu)}]]
}

# Clock the new flops in groups of up to eight, each from a new leaf buffer of the tree's own cell. Most leaves
# of the released tree already drive eight registers, the kit's fanout limit. A group's buffer hangs on the
# nearest net that drives the leaf buffer of one of its peers and has at most six loads, so that it stays in
# its peers' clock domain and one load is left for an antenna diode.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_16]
set unclocked $new_flops
set leaf_count 0
while {[llength $unclocked] > 0} {
  set first [cell_named [lindex $unclocked 0]]
  lassign [$first getLocation] x y
  set ranked {}
  foreach name $unclocked {
    lassign [[cell_named $name] getLocation] other_x other_y
    lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $name]
  }
  set group {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    lappend group [lindex $entry 1]
  }
  set remaining {}
  foreach name $unclocked {
    if {[lsearch -exact $group $name] < 0} {
      lappend remaining $name
    }
  }
  set unclocked $remaining
  set sum_x 0
  set sum_y 0
  foreach name $group {
    lassign [[cell_named $name] getLocation] flop_x flop_y
    incr sum_x $flop_x
    incr sum_y $flop_y
  }
  set center_x [expr {$sum_x / [llength $group]}]
  set center_y [expr {$sum_y / [llength $group]}]
  set parent ""
  set best 1e30
  foreach name $group {
    foreach peer_name [dict get $clock_peers $name] {
      if {![dict exists $cells $peer_name]} continue
      set leaf_net [[[dict get $cells $peer_name] findITerm CLK] getNet]
      if {$leaf_net eq "NULL"} continue
      set driver [$leaf_net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
      set parent_net [[[$driver getInst] findITerm A] getNet]
      if {$parent_net eq "NULL" || [signal_loads $parent_net] > 6} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $center_x) + abs($driver_y - $center_y)}]
      if {$distance < $best} {
        set best $distance
        set parent $parent_net
      }
    }
  }
  if {$parent eq ""} {
    error "eco: no clock net with room for the group of [lindex $group 0]"
  }
  set leaf [odb::dbInst_create $block $leaf_master eco_clkleaf_$leaf_count]
  set leaf_net [odb::dbNet_create $block eco_clkleaf_net_$leaf_count]
  $leaf_net setSigType CLOCK
  attach [$leaf findITerm A] $parent
  [$leaf findITerm X] connect $leaf_net
  touch $leaf_net
  foreach name $group {
    attach [[cell_named $name] findITerm CLK] $leaf_net
  }
  $leaf setLocation $center_x $center_y
  $leaf setPlacementStatus PLACED
  lappend new_cells $leaf
  puts [format "eco: leaf buffer eco_clkleaf_%d for %d new flops, on %s %.1f um away" $leaf_count [llength $group] \
    [$parent getName] [expr {$best / double($dbu)}]]
  incr leaf_count
}

# Note the released cells and their sizes
set start_names {}
foreach name $start_cells {
  dict set start_names $name 1
}
set start_masters {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    dict set start_masters [$inst getName] [$inst getMaster]
  }
}

# Buffer the changed nets to the kit's fanout, slew and capacitance limits with every other net held, then
# give back the size of every released cell that the repair changed. A released net that gains loads beyond
# the fanout limit therefore gets new buffers, since its driver keeps its size.
proc repair_changed_nets {} {
  set changed {}
  foreach net [changed_nets] {
    dict set changed [$net getName] 1
  }
  set held_nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  estimate_parasitics -placement
  repair_design
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set restored 0
  dict for {name master} $::start_masters {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "eco: repair of [dict size $changed] changed nets, $restored released cells given back their size"
}
repair_changed_nets

# Power the new cells
global_connect

# Legalize the new cells among the locked released cells
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new

# Remove the strings of three or more new rebuffer cells that repair_timing leaves on side paths. On a trial
# layout one stage-5 path of the pilot vectoring ran through sixteen buf_1 in a row, 2.4 ns of its 5 ns miss.
proc remove_new_buffer_chains {} {
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [dict exists $::start_names $name]} continue
    set chain [list $name]
    set current $inst
    while 1 {
      set driver [[[$current findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set current [$driver getInst]
      if {![string match rebuffer* [$current getName]] || [dict exists $::start_names [$current getName]]} break
      lappend chain [$current getName]
    }
    if {[llength $chain] >= 3} {
      lappend names {*}$chain
    }
  }
  set names [lsort -unique $names]
  puts "eco: removing [llength $names] new rebuffer cells in chains"
  if {[llength $names] > 0} {
    remove_buffers {*}[lmap name $names {get_cells $name}]
  }
}

# Repair setup on placement estimates with the released cells held, so that only new cells are sized and
# buffered, and legalize after each round. The synthesized stage 5 of the pilot vectoring has 22 levels and
# nets of 55 and 57 loads; on a trial layout it missed by 3.9 ns before this repair and by 0.7 ns after one.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100 -max_passes 20
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  remove_new_buffer_chains
  legalize_new
  estimate_parasitics -placement
  report_stage_slack "eco function, repair round $round on placement estimates"
}

# Repair the changed nets once more. Taking out a string of rebuffer cells hands all their loads back to the
# driver ahead of them, which in run rel12 left nets of 18 to 27 loads for sign-off.
repair_changed_nets
global_connect
legalize_new

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_cells] new cells after the repairs"
set moved 0
foreach inst $new_cells {
  if {![dict exists $positions [$inst getName]]} continue
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: new cells legalized, the farthest %.1f um from its start" [expr {$moved / double($dbu)}]]

# Route the changed nets only, on incremental global routes. A net counts as changed when its pins differ
# from the start: the repair's buffers and the strings it took out again leave nets whose pins changed that
# no step of this stage touched by name, and their old wires stopped global routing (GRT-0703).
set rerouted [changed_nets]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_function.rpt -allow_congestion

# Find the changed nets that are still without a global route
proc nets_without_guides {nets} {
  set missing {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend missing $net
    }
  }
  return $missing
}

# Route those nets in a second incremental pass, with their new cells set 20 um aside before it starts and put
# back once it runs. The router takes a net that a removed buffer merged into another as routed, and reroutes
# only nets whose pins moved, so in run rel12 five such nets stayed unrouted.
set missing [nets_without_guides $rerouted]
puts "eco: [llength $missing] changed nets without a global route after the first pass"
if {[llength $missing] > 0} {
  set aside {}
  foreach net $missing {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $start_names [$inst getName]]} {
        dict set aside [$inst getName] [$inst getLocation]
        set found 1
      }
    }
    if {!$found} {
      error "eco: net [$net getName] has no global route and no new cell"
    }
  }
  set center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  dict for {name place} $aside {
    lassign $place x y
    set step [expr {$x < $center ? 20 * $dbu : -20 * $dbu}]
    [$block findInst $name] setLocation [expr {$x + $step}] $y
  }
  global_route -start_incremental
  dict for {name place} $aside {
    [$block findInst $name] setLocation {*}$place
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_function.rpt -allow_congestion
  set missing [nets_without_guides $rerouted]
  if {[llength $missing] > 0} {
    error "eco: [llength $missing] changed nets still without a global route: [lmap net [lrange $missing 0 9] {$net getName}]"
  }
}

# Route in detail with the fill back in place
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/function_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: [llength $rerouted] nets rerouted"

# Repair antennas on the new routes as the timing ECO does
set round 0
while {[check_antennas] > 0 && $round < 5} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  check_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/function_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "eco: $round rounds of antenna repair"
check_placement
set drc_count 0
if {[file exists $reports/function_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type} [exec cat $reports/function_drc.rpt]]]
}
puts "eco: $drc_count routing rule violations"

report_stage_slack "eco function, new nets unextracted"

write_db $out/10_function.odb
