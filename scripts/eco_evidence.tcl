# ECO placement evidence

set out $::env(EVIDENCE_DIR)
file mkdir $out
set bin_size [expr {double($::env(EVIDENCE_BIN))}]

# Read the names of the released cells
set released {}
set channel [open $::env(EVIDENCE_START_CELLS)]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set released $name 1
  }
}
close $channel
if {[dict size $released] == 0} {
  error "evidence: no cell names in $::env(EVIDENCE_START_CELLS)"
}
puts "evidence: [dict size $released] released cell names"

# Open the ECO database
read_db $::env(EVIDENCE_ECO_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the spine from its rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {[$box xMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}]]
}
if {[llength $rows] == 0} {
  error "evidence: no rows in $::env(EVIDENCE_ECO_ODB)"
}
set rows [lsort -real -index 0 $rows]
set spine_y0 [lindex $rows 0 0]
set spine_y1 [lindex $rows end 1]
set spine_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
set spine_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set site_area 0.0
foreach row $rows {
  lassign $row y0 y1 x0 x1
  set site_area [expr {$site_area + ($x1 - $x0) * ($y1 - $y0)}]
}
puts [format "evidence: spine of %d rows, x %.2f to %.2f um, y %.2f to %.2f um, %.0f um2 of sites" \
  [llength $rows] $spine_x0 $spine_x1 $spine_y0 $spine_y1 $site_area]

# Sort the standard cells into released and new, leaving out fill and decap
set cells {}
set names {}
array set area {released 0.0 new 0.0}
array set count {released 0 new 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set names [string map {\\ ""} [$inst getName]] $inst
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} continue
  set kind [expr {[dict exists $released [$inst getName]] ? "released" : "new"}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  lappend cells [list $inst $kind $x0 $y0 $x1 $y1]
  set area($kind) [expr {$area($kind) + ($x1 - $x0) * ($y1 - $y0)}]
  incr count($kind)
}
puts [format "evidence: %d released cells of %.0f um2 and %d new cells of %.0f um2" \
  $count(released) $area(released) $count(new) $area(new)]

# Write the spine and its cells for the pictures
set channel [open $out/spine.txt w]
puts $channel "# x0 y0 x1 y1 row_height"
puts $channel [format "%.3f %.3f %.3f %.3f %.3f" $spine_x0 $spine_y0 $spine_x1 $spine_y1 $row_height]
close $channel
set channel [open $out/cells.txt w]
puts $channel "# kind x0 y0 x1 y1"
foreach cell $cells {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" {*}[lrange $cell 1 end]]
}
close $channel

# Find the mean of the other pins on a cell's nets. Clock and power nets are left out, and so are the scan
# pins, which the ECO connected only after it had placed the cell.
proc pull_point {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found x y
      if {!$found} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr pins
    }
  }
  if {$pins == 0} {
    return {}
  }
  return [list [expr {$sum_x / $pins / $::dbu}] [expr {$sum_y / $pins / $::dbu}]]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Measure each new cell's distance from the pull of its nets. Antenna diodes are left out, because the
# router's repair puts them where a wire needs them.
set limits {10 25 50 100 200}
set histogram [lrepeat [expr {[llength $limits] + 1}] 0]
set clock_cells 0
set diodes 0
set farthest 0.0
set pulls {}
set channel [open $out/new_cells.txt w]
puts $channel "# name master area_um2 centre_x centre_y pull_x pull_y distance_um"
foreach cell $cells {
  lassign $cell inst kind
  if {$kind ne "new"} continue
  lassign [centre $inst] x y
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set cell_area [expr {[$box getDX] * [$box getDY] / $dbu / $dbu}]
  set pull [pull_point $inst]
  if {[string match sg13g2_antenna* $master]} {
    incr diodes
    set pull ""
  } elseif {$pull eq ""} {
    incr clock_cells
  }
  if {$pull eq ""} {
    puts $channel [format "%s %s %.3f %.3f %.3f - - -" [$inst getName] $master $cell_area $x $y]
    continue
  }
  lassign $pull pull_x pull_y
  set distance [expr {abs($x - $pull_x) + abs($y - $pull_y)}]
  set farthest [expr {max($farthest, $distance)}]
  set slot [llength $limits]
  foreach limit $limits {
    if {$distance < $limit} {
      set slot [lsearch -exact $limits $limit]
      break
    }
  }
  lset histogram $slot [expr {[lindex $histogram $slot] + 1}]
  lappend pulls [list $pull_x $pull_y $x $y]
  puts $channel [format "%s %s %.3f %.3f %.3f %.3f %.3f %.2f" [$inst getName] $master $cell_area $x $y \
    $pull_x $pull_y $distance]
}
close $channel
puts [format "evidence: %d new cells measured, the farthest %.1f um from the pull of its nets" [llength $pulls] \
  $farthest]

# Read the worst path of the ECO's setup report, from its start point's output on
set channel [open $::env(EVIDENCE_PATHS)]
set report [split [read $channel] \n]
close $channel
set startpoint ""
set endpoint ""
set slack ""
set arrived 0
set path {}
foreach line $report {
  if {[regexp {^Startpoint: (\S+)} $line - name]} {
    set startpoint $name
  } elseif {[regexp {^Endpoint: (\S+)} $line - name]} {
    set endpoint $name
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/([^/\s]+)\s+\((\S+)\)\s*$} $line - delay name pin master]} {
    if {$arrived || $startpoint eq "" || ($name ne $startpoint && [llength $path] == 0)} continue
    if {[llength $path] > 0 && [lindex $path end 0] eq $name} {
      set path [lrange $path 0 end-1]
    }
    lappend path [list $name $master $delay]
  } elseif {[string match "*data arrival time*" $line]} {
    set arrived 1
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line - value]} {
    set slack $value
    break
  }
}
if {[llength $path] < 2 || $slack eq "" || [lindex $path end 0] ne $endpoint} {
  error "evidence: no complete worst path in $::env(EVIDENCE_PATHS)"
}
puts "evidence: worst path of [llength $path] cells, slack $slack ns, $startpoint to $endpoint"

# Measure the path's cells, with the length of each hop from the cell before
set path_rows {}
set previous {}
set path_length 0.0
foreach stage $path {
  lassign $stage name master delay
  if {![dict exists $names $name]} {
    error "evidence: path cell $name is not in the database"
  }
  set inst [dict get $names $name]
  lassign [centre $inst] x y
  set hop 0.0
  if {$previous ne ""} {
    set hop [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
  }
  set path_length [expr {$path_length + $hop}]
  set previous [list $x $y]
  set kind [expr {[dict exists $released [$inst getName]] ? "released" : "new"}]
  set pull [pull_point $inst]
  set distance [expr {$pull eq "" ? "-" : [format %.1f [expr {abs($x - [lindex $pull 0]) + abs($y - [lindex $pull 1])}]]}]
  lappend path_rows [list $name $master $kind $delay $x $y $hop $distance]
}
set channel [open $out/path.txt w]
puts $channel "# slack $slack ns"
puts $channel "# name master kind delay_ns centre_x centre_y hop_um distance_um"
foreach row $path_rows {
  puts $channel [format "%s %s %s %s %.3f %.3f %.1f %s" {*}$row]
}
close $channel

# Measure the spread of the flops whose names match a pattern: count, centre and mean distance from the centre
proc spread {block pattern} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [is_flop $inst]} {
      lappend points [centre $inst]
    }
  }
  if {[llength $points] == 0} {
    error "evidence: no flop matches $pattern in the database of [$block getName]"
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set sum 0.0
  foreach point $points {
    set sum [expr {$sum + abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
  }
  return [list [llength $points] $centre_x $centre_y [expr {$sum / [llength $points]}]]
}

# Measure the distance between the path's two registers, or return nothing where the netlist lacks one
proc ends_distance {block start end} {
  set points {}
  foreach name [list $start $end] {
    set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      return ""
    }
    lappend points [centre $inst]
  }
  lassign $points first second
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Compare the path's registers and the pilot angle registers with the fallback, which was placed from scratch
set fallback_db [odb::dbDatabase_create]
odb::read_db $fallback_db $::env(EVIDENCE_FALLBACK_ODB)
set fallback_block [[$fallback_db getChip] getBlock]
foreach {database target} [list eco $block fallback $fallback_block] {
  set ends($database) [ends_distance $target $startpoint $endpoint]
  set pilot($database) [spread $target u_loop/u_pilot_angle/*]
}
foreach database {eco fallback} {
  set ends($database) [expr {$ends($database) eq "" ? "not both in its netlist" : [format "%.0f um" $ends($database)]}]
}
puts "evidence: path registers apart by $ends(eco) in the ECO and $ends(fallback) in the fallback"

# Locate the released flops of the pilot angle and the lane registers, and the mean pull of the new cells
set pilot_cells 0
set lane_cells 0
set sum_x 0.0
set sum_y 0.0
foreach cell $cells {
  lassign $cell inst kind x0 y0 x1 y1
  if {$kind ne "released"} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![is_flop $inst]} continue
  if {[string match u_loop/u_pilot_angle/* $name]} {
    incr pilot_cells
  } elseif {[string match {u_loop/lane\[*} $name]} {
    incr lane_cells
  } else {
    continue
  }
  set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
  set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
}
if {$pilot_cells + $lane_cells == 0} {
  error "evidence: no released cell under u_loop/u_pilot_angle or u_loop/lane"
}
set centres [list logic [expr {$sum_x / ($pilot_cells + $lane_cells)}] [expr {$sum_y / ($pilot_cells + $lane_cells)}]]
set sum_x 0.0
set sum_y 0.0
foreach pull $pulls {
  set sum_x [expr {$sum_x + [lindex $pull 0]}]
  set sum_y [expr {$sum_y + [lindex $pull 1]}]
}
lappend centres pull [expr {$sum_x / [llength $pulls]}] [expr {$sum_y / [llength $pulls]}]
puts [format "evidence: %d released pilot angle flops and %d lane registers centred at (%.1f, %.1f) um" \
  $pilot_cells $lane_cells [lindex $centres 1] [lindex $centres 2]]

# Group the cells by row for the area counts
set row_cells {}
foreach cell $cells {
  lassign $cell inst kind x0 y0 x1 y1
  dict lappend row_cells [expr {int(floor(($y0 - $spine_y0) / $row_height + 0.5))}] [list $kind $x0 $x1 [expr {$y1 - $y0}]]
}

# Sum the site area and the cell areas within a Manhattan distance of a point, counted at the row centres
proc diamond_areas {x y radius} {
  set sites 0.0
  set taken [dict create released 0.0 new 0.0]
  for {set index 0} {$index < [llength $::rows]} {incr index} {
    lassign [lindex $::rows $index] y0 y1 x0 x1
    set half [expr {$radius - abs(($y0 + $y1) / 2.0 - $y)}]
    if {$half <= 0} continue
    set left [expr {max($x0, $x - $half)}]
    set right [expr {min($x1, $x + $half)}]
    if {$right <= $left} continue
    set sites [expr {$sites + ($right - $left) * ($y1 - $y0)}]
    if {![dict exists $::row_cells $index]} continue
    foreach cell [dict get $::row_cells $index] {
      lassign $cell kind cell_x0 cell_x1 height
      set overlap [expr {min($right, $cell_x1) - max($left, $cell_x0)}]
      if {$overlap > 0} {
        dict set taken $kind [expr {[dict get $taken $kind] + $overlap * $height}]
      }
    }
  }
  return [list $sites [dict get $taken released] [dict get $taken new]]
}

# Compare the free sites around each centre with the new cells' area, and find the smallest radius whose
# free sites would hold it
set free_rows {}
set fit {}
foreach {centre x y} $centres {
  foreach radius {25 50 100 200} {
    lassign [diamond_areas $x $y $radius] sites taken placed
    lappend free_rows [list $centre $radius $sites $taken [expr {$sites - $taken}] $placed]
  }
  set low 0.0
  set high [expr {($spine_x1 - $spine_x0) + ($spine_y1 - $spine_y0)}]
  lassign [diamond_areas $x $y $high] sites taken
  if {$sites - $taken < $area(new)} {
    error "evidence: the spine's free sites do not hold the new cells"
  }
  while {$high - $low > 1.0} {
    set middle [expr {($low + $high) / 2.0}]
    lassign [diamond_areas $x $y $middle] sites taken
    if {$sites - $taken >= $area(new)} {
      set high $middle
    } else {
      set low $middle
    }
  }
  dict set fit $centre [expr {round($high)}]
  puts "evidence: free sites around the $centre centre hold the new cells' area from [dict get $fit $centre] um"
}
set channel [open $out/free_area.txt w]
puts $channel "# centre name x y fit_radius_um"
foreach {centre x y} $centres {
  puts $channel [format "centre %s %.3f %.3f %d" $centre $x $y [dict get $fit $centre]]
}
puts $channel "# centre radius_um site_um2 released_um2 free_um2 new_placed_um2"
foreach row $free_rows {
  puts $channel [format "%s %d %.1f %.1f %.1f %.1f" {*}$row]
}
close $channel

# Add each cell's area to the bins it overlaps
set columns [expr {int(ceil(($spine_x1 - $spine_x0) / $bin_size))}]
set bin_rows [expr {int(ceil(($spine_y1 - $spine_y0) / $bin_size))}]
array set bin_area {}
foreach cell $cells {
  lassign $cell inst kind x0 y0 x1 y1
  set first_column [expr {max(0, int(floor(($x0 - $spine_x0) / $bin_size)))}]
  set last_column [expr {min($columns - 1, int(floor(($x1 - $spine_x0) / $bin_size)))}]
  set first_row [expr {max(0, int(floor(($y0 - $spine_y0) / $bin_size)))}]
  set last_row [expr {min($bin_rows - 1, int(floor(($y1 - $spine_y0) / $bin_size)))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set bin_x0 [expr {$spine_x0 + $column * $bin_size}]
    set width [expr {min($x1, $bin_x0 + $bin_size) - max($x0, $bin_x0)}]
    for {set bin_row $first_row} {$bin_row <= $last_row} {incr bin_row} {
      set bin_y0 [expr {$spine_y0 + $bin_row * $bin_size}]
      set height [expr {min($y1, $bin_y0 + $bin_size) - max($y0, $bin_y0)}]
      if {$width > 0 && $height > 0} {
        set key $column,$bin_row,$kind
        if {![info exists bin_area($key)]} {
          set bin_area($key) 0.0
        }
        set bin_area($key) [expr {$bin_area($key) + $width * $height}]
      }
    }
  }
}

# Write the bins with their site area from the rows
set channel [open $out/density.txt w]
puts $channel "# x0 y0 x1 y1 site_um2 released_um2 new_um2"
set bins {}
for {set column 0} {$column < $columns} {incr column} {
  set bin_x0 [expr {$spine_x0 + $column * $bin_size}]
  set bin_x1 [expr {min($spine_x1, $bin_x0 + $bin_size)}]
  for {set bin_row 0} {$bin_row < $bin_rows} {incr bin_row} {
    set bin_y0 [expr {$spine_y0 + $bin_row * $bin_size}]
    set bin_y1 [expr {min($spine_y1, $bin_y0 + $bin_size)}]
    set sites 0.0
    foreach row $rows {
      lassign $row y0 y1 x0 x1
      set width [expr {min($x1, $bin_x1) - max($x0, $bin_x0)}]
      set height [expr {min($y1, $bin_y1) - max($y0, $bin_y0)}]
      if {$width > 0 && $height > 0} {
        set sites [expr {$sites + $width * $height}]
      }
    }
    set old [expr {[info exists bin_area($column,$bin_row,released)] ? $bin_area($column,$bin_row,released) : 0.0}]
    set new [expr {[info exists bin_area($column,$bin_row,new)] ? $bin_area($column,$bin_row,new) : 0.0}]
    puts $channel [format "%.2f %.2f %.2f %.2f %.1f %.1f %.1f" $bin_x0 $bin_y0 $bin_x1 $bin_y1 $sites $old $new]
    if {$sites > 0} {
      set released_fraction($column,$bin_row) [expr {$old / $sites}]
      lappend bins [list [expr {$old / $sites}] [expr {($old + $new) / $sites}] $bin_x0 $bin_y0]
    }
  }
}
close $channel
set crowded 0
foreach bin $bins {
  incr crowded [expr {[lindex $bin 0] >= 0.9}]
}
puts "evidence: [llength $bins] density bins of $bin_size um, $crowded with released cells on 90% or more"

# Look up the released density of the bin under a point
proc released_density {x y} {
  set column [expr {min($::columns - 1, max(0, int(floor(($x - $::spine_x0) / $::bin_size))))}]
  set bin_row [expr {min($::bin_rows - 1, max(0, int(floor(($y - $::spine_y0) / $::bin_size))))}]
  if {![info exists ::released_fraction($column,$bin_row)]} {
    return 0.0
  }
  return $::released_fraction($column,$bin_row)
}

# Compare the released density at each new cell's pull with that where it was placed
set at_pull {}
set at_place {}
foreach pull $pulls {
  lassign $pull pull_x pull_y x y
  lappend at_pull [released_density $pull_x $pull_y]
  lappend at_place [released_density $x $y]
}
set at_pull [lsort -real $at_pull]
set at_place [lsort -real $at_place]
set middle [expr {[llength $pulls] / 2}]
set crowded_pulls 0
foreach fraction $at_pull {
  incr crowded_pulls [expr {$fraction >= 0.9}]
}

# Write the spine's global-routing cells of one database: usage against capacity, each direction summed over
# the routing layers. The router counts blocked and reserved tracks as used.
proc write_congestion {block file} {
  global spine_y0 spine_y1
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "evidence: no global-routing grid in the database of [$block getName]"
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [[$block getDieArea] xMax]
  lappend grid_y [[$block getDieArea] yMax]
  set layers {}
  foreach layer [[[$block getDataBase] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend layers $layer
    foreach key {usage capacity over full cells} {
      set total([$layer getName],$key) 0
    }
  }

  # Sum each gcell over the layers of each direction
  set channel [open $file w]
  puts $channel "# x0 y0 x1 y1 usage_h capacity_h usage_v capacity_v layers_over_capacity"
  for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
    set y0 [expr {[lindex $grid_y $y] / $dbu}]
    set y1 [expr {[lindex $grid_y [expr {$y + 1}]] / $dbu}]
    if {$y1 <= $spine_y0 || $y0 >= $spine_y1} continue
    for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
      array set sum {usage_h 0 capacity_h 0 usage_v 0 capacity_v 0 over 0}
      foreach layer $layers {
        set capacity [$grid getCapacity $layer $x $y]
        if {$capacity <= 0} continue
        set usage [$grid getUsage $layer $x $y]
        set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
        set sum(usage_$direction) [expr {$sum(usage_$direction) + $usage}]
        set sum(capacity_$direction) [expr {$sum(capacity_$direction) + $capacity}]
        set name [$layer getName]
        set total($name,usage) [expr {$total($name,usage) + $usage}]
        set total($name,capacity) [expr {$total($name,capacity) + $capacity}]
        incr total($name,over) [expr {$usage > $capacity}]
        incr sum(over) [expr {$usage > $capacity}]
        incr total($name,full) [expr {$usage >= $capacity}]
        incr total($name,cells)
      }
      puts $channel [format "%.2f %.2f %.2f %.2f %.0f %.0f %.0f %.0f %d" [expr {[lindex $grid_x $x] / $dbu}] $y0 \
        [expr {[lindex $grid_x [expr {$x + 1}]] / $dbu}] $y1 $sum(usage_h) $sum(capacity_h) $sum(usage_v) \
        $sum(capacity_v) $sum(over)]
    }
  }
  close $channel

  # Return the totals of each layer that has tracks in the spine
  set totals {}
  foreach layer $layers {
    set name [$layer getName]
    if {$total($name,cells) > 0} {
      dict set totals $name [list $total($name,usage) $total($name,capacity) $total($name,full) $total($name,cells) \
        $total($name,over)]
    }
  }
  return $totals
}

# Read the congestion of the ECO database and of the released global route
set congestion(eco) [write_congestion $block $out/congestion_eco.txt]
set released_db [odb::dbDatabase_create]
odb::read_db $released_db $::env(EVIDENCE_RELEASED_ODB)
set congestion(released) [write_congestion [[$released_db getChip] getBlock] $out/congestion_released.txt]
set congestion(fallback) [write_congestion $fallback_block $out/congestion_fallback.txt]
puts "evidence: congestion of the spine read from the three databases"

# Write the report
set channel [open $out/placement.rpt w]
puts $channel "ECO database: $::env(EVIDENCE_ECO_ODB)"
puts $channel "Released global route: $::env(EVIDENCE_RELEASED_ODB)"
puts $channel "Fallback: $::env(EVIDENCE_FALLBACK_ODB)"
puts $channel [format "Spine: %d rows of %.2f um, x %.2f to %.2f um, y %.2f to %.2f um, %.0f um2 of sites" \
  [llength $rows] $row_height $spine_x0 $spine_x1 $spine_y0 $spine_y1 $site_area]
puts $channel ""
puts $channel "== Cells"
puts $channel [format "Released cells kept by the ECO: %d, %.0f um2, %.1f%% of the spine's sites" \
  $count(released) $area(released) [expr {100.0 * $area(released) / $site_area}]]
puts $channel [format "New cells: %d, %.0f um2, %.1f%% of the spine's sites" $count(new) $area(new) \
  [expr {100.0 * $area(new) / $site_area}]]
puts $channel [format "Spine density after the ECO: %.1f%%" [expr {100.0 * ($area(released) + $area(new)) / $site_area}]]
puts $channel ""
puts $channel "== Distance of each new cell from the pull of its nets"
puts $channel "Pull: mean of the other cells' pins on its nets, clock, power and scan pins left out"
puts $channel "Distance: Manhattan, from the pull to the cell's placed centre"
set lower 0
for {set slot 0} {$slot < [llength $histogram]} {incr slot} {
  if {$slot < [llength $limits]} {
    set label "$lower to [lindex $limits $slot] um"
    set lower [lindex $limits $slot]
  } else {
    set label "over $lower um"
  }
  puts $channel [format "New cells %-16s %5d" "$label:" [lindex $histogram $slot]]
}
puts $channel "New cells on clock nets only, without a pull: $clock_cells"
puts $channel "New antenna diodes, not measured: $diodes"
puts $channel [format "Farthest new cell from its pull: %.1f um" $farthest]
puts $channel [format "Released density under the new cells' pulls: median %.1f%%, %d of %d at 90%% or more" \
  [expr {100 * [lindex $at_pull $middle]}] $crowded_pulls [llength $at_pull]]
puts $channel [format "Released density where the new cells were placed: median %.1f%%" \
  [expr {100 * [lindex $at_place $middle]}]]
puts $channel ""
puts $channel "== Worst setup path of the ECO, slack $slack ns"
puts $channel [format "%-45s %-17s %-8s %5s %6s %6s" Cell Master Kind "Delay" "Hop" "Pull"]
foreach row $path_rows {
  lassign $row name master kind delay x y hop distance
  puts $channel [format "%-45s %-17s %-8s %5s %6.1f %6s" $name $master $kind $delay $hop $distance]
}
puts $channel "Delay in ns to the cell's output, hop in um from the cell before, pull distance in um"
puts $channel [format "Path length, sum of the hops: %.0f um" $path_length]
puts $channel "Path registers apart, Manhattan: $ends(eco) in the ECO, $ends(fallback) in the fallback"
foreach database {eco fallback} {
  lassign $pilot($database) flops x y mean
  puts $channel [format "Pilot angle flops in the %s: %d, centred at (%.0f, %.0f) um, %.0f um from the centre on average" \
    [dict get {eco ECO fallback fallback} $database] $flops $x $y $mean]
}
puts $channel ""
puts $channel "== Free sites around two centres, within a Manhattan radius"
lassign $centres - x y
puts $channel [format "Centre logic: %d released pilot angle flops and %d lane registers of u_loop, at (%.1f, %.1f) um" \
  $pilot_cells $lane_cells $x $y]
lassign [lrange $centres 3 5] - x y
puts $channel [format "Centre pull: mean pull of the %d measured new cells, at (%.1f, %.1f) um" [llength $pulls] $x $y]
puts $channel [format "%-7s %6s %10s %12s %10s %14s" Centre Radius "Sites um2" "Released um2" "Free um2" "New placed um2"]
foreach row $free_rows {
  puts $channel [format "%-7s %6d %10.0f %12.0f %10.0f %14.0f" {*}$row]
}
foreach {centre x y} $centres {
  puts $channel [format "Smallest radius whose free sites hold the %.0f um2 of new cells, centre %s: %d um" $area(new) \
    $centre [dict get $fit $centre]]
}
puts $channel ""
puts $channel "== Placement density in bins of $bin_size um"
puts $channel "Bins with released cells on 90% or more of their sites: $crowded of [llength $bins]"
foreach bin [lrange [lsort -real -decreasing -index 1 $bins] 0 2] {
  lassign $bin old total x y
  puts $channel [format "Densest bin at (%.0f, %.0f) um: %.1f%% after the ECO, %.1f%% released" $x $y \
    [expr {100 * $total}] [expr {100 * $old}]]
}
puts $channel ""
puts $channel "== Global-routing usage in the spine, tracks used, blocked or reserved against tracks"
puts $channel "Read from each database's gcell grid, which holds its last global route (for the ECO an incremental one)"
foreach database {released eco fallback} {
  set label [dict get {released Released eco ECO fallback Fallback} $database]
  set overflow 0
  dict for {name figures} $congestion($database) {
    lassign $figures usage capacity full gcells over
    puts $channel [format "%-8s %-7s usage %5.1f%%, %5d of %5d gcells without a free track, %d over capacity" \
      $label $name [expr {100.0 * $usage / $capacity}] $full $gcells $over]
    incr overflow $over
  }
  puts $channel "$label gcell and layer pairs over capacity: $overflow"
}
close $channel
puts "evidence: wrote $out/placement.rpt"
