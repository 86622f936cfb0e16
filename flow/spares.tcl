# Spare cell clusters

# Cells of one cluster, by kind and count. The kinds follow the functional change of release 1.2 (nand2, inv,
# nor2, xnor2, o21ai and a21oi made two thirds of its 845 gates) and the design's own scan flop with reset.
# The tie-high cell is left open for a used flop's reset and for changed constants.
set spare_mix {
  sdfrbpq_1 2
  nand2_1 3
  nor2_1 2
  inv_1 2
  and2_1 1
  or2_1 1
  a21oi_1 1
  o21ai_1 1
  xor2_1 1
  xnor2_1 1
  mux2_1 1
  nand3_1 1
  buf_4 2
  tiehi 1
}

# Inputs that one tie cell of a cluster may hold, within the kit's fanout limit of 8
set spare_tie_fanout 8

# Largest straight distance from a register to the nearest cluster on the final layout, and the cover that
# placement aims at. A register lies up to 7.1 um from the centre of its 10 um bin, and later stages still move
# registers and the legalizer the cluster's cells a little.
set spare_distance_limit 150.0
set spare_cover_radius 140.0

# Registers of a flop instance by the name of its output net, or of the instance when Q is open
proc spare_register_points {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *gcp* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set name [$inst getName]
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set name [[$output getNet] getName]
    }
    set name [string map {\\ ""} $name]
    set box [$inst getBBox]
    lappend points [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $points
}

# Candidate cluster centres on a 40 um grid, 20 um clear of the core edge and of every macro
proc spare_candidates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($dbu) - 20}] [expr {[$box yMin] / double($dbu) - 20}] \
        [expr {[$box xMax] / double($dbu) + 20}] [expr {[$box yMax] / double($dbu) + 20}]]
    }
  }
  set candidates {}
  for {set x [expr {[$core xMin] / double($dbu) + 20}]} {$x <= [$core xMax] / double($dbu) - 20} {set x [expr {$x + 40}]} {
    for {set y [expr {[$core yMin] / double($dbu) + 20}]} {$y <= [$core yMax] / double($dbu) - 20} {set y [expr {$y + 40}]} {
      set free 1
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend candidates [list $x $y]
      }
    }
  }
  return $candidates
}

# Registers gathered into 10 um bins, each bin at its centre
proc spare_register_bins {points} {
  set bins {}
  foreach point $points {
    lassign $point name x y
    set key "[expr {int($x / 10)}],[expr {int($y / 10)}]"
    dict set bins $key [list [expr {(int($x / 10) + 0.5) * 10}] [expr {(int($y / 10) + 0.5) * 10}]]
  }
  return [dict values $bins]
}

# Nearest candidate to a point
proc spare_nearest {candidates x y} {
  set best {}
  set best_distance 1e12
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  return $best
}

# Place count centres on candidates so that the largest distance from a bin to its nearest centre is small: seed
# by farthest point, then move each centre to the middle of its bins until nothing changes. Returns the largest
# distance and the centres.
proc spare_place_centres {bins candidates count seed} {
  set centres [list [spare_nearest $candidates {*}[lindex $bins $seed]]]
  while {[llength $centres] < $count} {
    set far {}
    set far_distance -1
    foreach bin $bins {
      lassign $bin bx by
      set nearest 1e12
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($bx - $cx, $by - $cy))}]
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far $bin
      }
    }
    lappend centres [spare_nearest $candidates {*}$far]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    set worst 0
    foreach bin $bins {
      lassign $bin bx by
      set nearest 1e12
      set owner 0
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($bx - $cx, $by - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set owner $index
        }
        incr index
      }
      set worst [expr {max($worst, $nearest)}]
      lset groups $owner [concat [lindex $groups $owner] [list $bin]]
    }
    set moved {}
    foreach centre $centres group $groups {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      set x_values [lmap bin $group {lindex $bin 0}]
      set y_values [lmap bin $group {lindex $bin 1}]
      set x [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2.0}]
      lappend moved [spare_nearest $candidates $x $y]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  set worst 0
  foreach bin $bins {
    lassign $bin bx by
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($bx - $cx, $by - $cy))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return [list $worst $centres]
}

# Fewest centres that bring every register bin within the radius
proc spare_cover_centres {points candidates radius} {
  set bins [spare_register_bins $points]
  set seeds [list 0 [expr {[llength $bins] / 3}] [expr {2 * [llength $bins] / 3}]]
  for {set count 1} {$count <= 100} {incr count} {
    foreach seed $seeds {
      lassign [spare_place_centres $bins $candidates $count $seed] worst centres
      if {$worst <= $radius} {
        puts [format "spares: %d centres bring every register bin within %.0f um" $count $worst]
        return $centres
      }
    }
  }
  error "spares: 100 centres leave a register bin beyond $radius um"
}

# One more centre at the register centroid of each unit where fixes are likeliest, on the nearest candidate
# that is at least 60 um from every other centre
proc spare_unit_centres {points candidates centres units} {
  foreach unit $units {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point name x y
      if {[string match $unit/* $name]} {
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {$count == 0} {
      error "spares: no register of $unit found"
    }
    set ux [expr {$sum_x / $count}]
    set uy [expr {$sum_y / $count}]
    set best {}
    set best_distance 1e12
    foreach candidate $candidates {
      lassign $candidate cx cy
      set clear 1
      foreach centre $centres {
        lassign $centre ox oy
        if {hypot($ox - $cx, $oy - $cy) < 60} {
          set clear 0
          break
        }
      }
      set distance [expr {hypot($ux - $cx, $uy - $cy)}]
      if {$clear && $distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "spares: no free centre for $unit"
    }
    puts [format "spares: %s, %d registers around (%.0f, %.0f), extra cluster at (%.0f, %.0f)" \
      $unit $count $ux $uy {*}$best]
    lappend centres $best
  }
  return $centres
}

# Create one cluster near a centre: its cells side by side in rows of at most 30 um, then its tie cells, each
# input on the cluster's tie nets and every output open. The legalizer places them exactly afterwards.
proc spare_cluster {index centre} {
  global spare_mix spare_tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set prefix [format spare_%02d $index]

  # Create the cells and collect their inputs
  set cells {}
  set inputs {}
  dict for {kind count} $spare_mix {
    set master [$db findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
      error "spares: no master sg13g2_$kind"
    }
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      lappend cells $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
  }

  # Tie every input low, at most the fanout limit to one tie cell. A spare flop then has its clock, data,
  # scan enable and scan input at 0 and its reset asserted, so its output stays 0 and it takes no clock power.
  set tie_master [$db findMaster sg13g2_tielo]
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set number 0} {$number < $ties} {incr number} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$number]
    lappend cells $tie
    set net [odb::dbNet_create $block ${prefix}_tie_$number]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$number * $spare_tie_fanout}] [expr {($number + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
  }

  # Lay the cells out in rows around the centre
  lassign $centre cx cy
  set row_width [expr {int(30 * $dbu)}]
  set rows_needed 1
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$width + $cell_width > $row_width} {
      incr rows_needed
      set width 0
    }
    set width [expr {$width + $cell_width}]
  }
  set x0 [expr {int($cx * $dbu) - $row_width / 2}]
  set y [expr {int($cy * $dbu) - $rows_needed * $row_height / 2}]
  set x $x0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $x0 + $row_width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $cell_width}]
  }
  return [llength $cells]
}

# Insert the clusters of a level after global placement, at the centres that cover its registers and at its
# units of likely fixes
proc insert_spare_clusters {units} {
  global spare_cover_radius
  set points [spare_register_points]
  set candidates [spare_candidates]
  set centres [spare_cover_centres $points $candidates $spare_cover_radius]
  puts "spares: [llength $centres] clusters cover [llength $points] registers within $spare_cover_radius um"
  set centres [spare_unit_centres $points $candidates $centres $units]
  set count 0
  set index 0
  foreach centre $centres {
    incr count [spare_cluster $index $centre]
    incr index
  }
  puts "spares: $index clusters, $count cells"
}

# Hold every spare where the legalizer put it, and keep repair off its cells and tie nets. The flops stay free of
# the do-not-touch mark, because the tree builder stops on a marked flop.
proc fix_spare_clusters {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $count cells fixed in place"
}
