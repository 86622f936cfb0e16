# Spare cell report

# Largest side of the box that holds the cells of one cluster, in um
set cluster_box_limit 60.0

set failed {}
set figures {}

# Print one result, and remember the check when it failed
proc verdict {name ok detail} {
  global failed
  puts [format "spares: %-4s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok && $name ni $failed} {
    lappend failed $name
  }
}

# Print a figure and keep it for the count at the end
proc figure {name value} {
  global figures
  puts "FIGURE spare_$name $value"
  dict set figures $name $value
}

# At most a few offenders of a list, and how many more there are
proc some {items {count 4}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append text ", and [expr {[llength $items] - $count}] more"
  }
  return $text
}

# A name as the netlist writes it, without the escapes of the database
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Signal input and output pins of an instance
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction || ($direction eq "OUTPUT" && [$mterm getIoType] eq "INOUT")} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Signal inputs of a master
proc master_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc is_diode {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* [$master getName]]}]
}

proc report {} {
  global env dbu failed cluster_box_limit spare_mix spare_tie_fanout spare_distance_limit

  # Plan of the flow
  set flow_dir [expr {[info exists env(FLOW_DIR)] ? $env(FLOW_DIR) : "flow"}]
  source $flow_dir/spares.tcl
  foreach name {spare_mix spare_tie_fanout spare_distance_limit} {
    if {![info exists $name]} {
      verdict plan 0 "$flow_dir/spares.tcl sets no $name"
      return
    }
  }
  set mix_text [join [lmap {kind count} $spare_mix {expr {"$count $kind"}}] ", "]
  puts "spares: plan of $flow_dir/spares.tcl: $mix_text per cluster, $spare_tie_fanout inputs per tie cell,\
    registers within $spare_distance_limit um"

  # Database of the level
  foreach name {SPARE_ODB SPARE_LEVEL} {
    if {![info exists env($name)] || $env($name) eq ""} {
      verdict database 0 "$name is not set"
      return
    }
  }
  set level $env(SPARE_LEVEL)
  if {![file exists $env(SPARE_ODB)]} {
    verdict database 0 "$env(SPARE_ODB) does not exist"
    return
  }
  puts "spares: $level from $env(SPARE_ODB)"
  read_db $env(SPARE_ODB)
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    verdict database 0 "no block in $env(SPARE_ODB)"
    return
  }
  verdict database [expr {[$block getName] eq $level}] "block [$block getName], level $level"
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Masters of the mix, and the tie cells that each cluster needs for its inputs
  set inputs_per_cluster 0
  set unknown {}
  dict for {kind count} $spare_mix {
    set master [$db findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
      lappend unknown sg13g2_$kind
      continue
    }
    incr inputs_per_cluster [expr {$count * [master_inputs $master]}]
  }
  if {[llength $unknown]} {
    verdict plan 0 "masters of the mix not in the database: [some $unknown]"
    return
  }
  set ties_per_cluster [expr {($inputs_per_cluster + $spare_tie_fanout - 1) / $spare_tie_fanout}]

  # Tie cells hold the inputs; a tie cell kind of the mix is a spare like the others, with its output open
  set tie_kinds {}
  foreach kind {tielo tiehi} {
    if {![dict exists $spare_mix $kind]} {
      lappend tie_kinds $kind
    }
  }
  puts "spares: a cluster holds $inputs_per_cluster inputs on $ties_per_cluster tie cells"

  # Spares by name, standard cells and registers
  set spares {}
  set unparsed {}
  set registers {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set name [$inst getName]
    if {[string match spare_* $name]} {
      if {[regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} $name -> index kind number]} {
        dict set spares $name [list $inst [scan $index %d] $kind [scan $number %d]]
      } else {
        lappend unparsed $name
      }
      continue
    }
    if {[$master isSequential] && ![string match *gcp* [$master getName]]} {
      # Named by the instance, and by its output net as the placement names it when the names differ
      set label [plain $name]
      set output [$inst findITerm Q]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getName] ne $name} {
        append label " (Q net [plain [[$output getNet] getName]])"
      }
      set box [$inst getBBox]
      lappend registers [list $label [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
  }
  verdict names [expr {[dict size $spares] > 0 && [llength $unparsed] == 0}] \
    "[expr {[dict size $spares] ? "[dict size $spares] spare cells named spare_NN_<kind>_<n>" : \
      "no spare cell found"}][expr {[llength $unparsed] ? ", names not of that form: [some $unparsed]" : ""}]"
  if {[dict size $spares] == 0} {
    return
  }

  # Clusters, kinds and masters
  set clusters {}
  set by_kind {}
  set by_master {}
  set spare_area 0.0
  dict for {name entry} $spares {
    lassign $entry inst index kind number
    dict lappend clusters $index $name
    dict incr by_kind $kind
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set indices [lsort -integer [dict keys $clusters]]
  puts "spares: $level holds [dict size $spares] spare cells in [llength $indices] clusters"
  foreach master [lsort [dict keys $by_master]] {
    puts [format "spares:   %-18s %4d" $master [dict get $by_master $master]]
  }

  # Clusters numbered from 0 without a gap, and as many as the placement made
  set missing {}
  for {set index 0} {$index <= [lindex $indices end]} {incr index} {
    if {$index ni $indices} {
      lappend missing [format %02d $index]
    }
  }
  verdict "cluster numbering" [expr {[llength $missing] == 0}] \
    "[llength $indices] clusters, numbered [format %02d [lindex $indices 0]] to\
      [format %02d [lindex $indices end]][expr {[llength $missing] ? ", missing [some $missing]" : " without a gap"}]"
  if {[info exists env(SPARE_PLACE_LOG)] && $env(SPARE_PLACE_LOG) ne ""} {
    set planned {}
    if {![file exists $env(SPARE_PLACE_LOG)]} {
      verdict "cluster count" 0 "placement log $env(SPARE_PLACE_LOG) does not exist"
    } else {
      set channel [open $env(SPARE_PLACE_LOG)]
      foreach line [split [read $channel] \n] {
        if {[regexp {^spares: ([0-9]+) clusters, ([0-9]+) cells$} $line -> planned_clusters planned_cells]} {
          set planned [list $planned_clusters $planned_cells]
        }
      }
      close $channel
      if {$planned eq ""} {
        verdict "cluster count" 0 "no line 'spares: N clusters, M cells' in $env(SPARE_PLACE_LOG)"
      }
    }
    if {$planned ne ""} {
      lassign $planned planned_clusters planned_cells
      set same [expr {$planned_clusters == [llength $indices] && $planned_cells == [dict size $spares]}]
      verdict "cluster count" $same \
        "$planned_clusters clusters and $planned_cells cells placed, [llength $indices] and [dict size $spares] in\
          the database"
    }
  }

  # Every cluster holds the mix exactly, each spare of the master its name gives, and the tie cells for its inputs
  set full {}
  set mix_problems {}
  set tie_problems {}
  set is_tie {}
  foreach index $indices {
    set prefix [format spare_%02d $index]
    set numbers {}
    set ties 0
    set problems {}
    foreach name [dict get $clusters $index] {
      lassign [dict get $spares $name] inst - kind number
      set master [[$inst getMaster] getName]
      if {$kind in $tie_kinds} {
        dict set is_tie $name 1
        incr ties
        if {$master ne "sg13g2_$kind"} {
          lappend tie_problems "$name is $master"
        }
        continue
      }
      dict set is_tie $name 0
      dict lappend numbers $kind $number
      if {$master ne "sg13g2_$kind"} {
        lappend problems "$name is $master"
      }
    }
    dict for {kind count} $spare_mix {
      set found [expr {[dict exists $numbers $kind] ? [lsort -integer [dict get $numbers $kind]] : {}}]
      set expected {}
      for {set number 0} {$number < $count} {incr number} {
        lappend expected $number
      }
      if {$found ne $expected} {
        lappend problems "$prefix holds $kind [expr {[llength $found] ? "number [join $found {, }]" : "none"}],\
          $count planned"
      }
    }
    foreach kind [dict keys $numbers] {
      if {![dict exists $spare_mix $kind]} {
        lappend problems "$prefix holds $kind outside the mix"
      }
    }
    if {$ties != $ties_per_cluster} {
      lappend tie_problems "$prefix has $ties tie cells, $ties_per_cluster planned"
    }
    if {[llength $problems]} {
      lappend mix_problems {*}$problems
    } else {
      lappend full $index
    }
  }
  verdict "cluster mix" [expr {[llength $full] == [llength $indices]}] \
    "[llength $full] of [llength $indices] clusters hold the full mix[expr {[llength $mix_problems] ? \
      ": [some $mix_problems]" : ""}]"
  verdict "tie cells" [expr {[llength $tie_problems] == 0}] \
    "[dict size [dict filter $is_tie value 1]] tie cells, $ties_per_cluster in each cluster[expr \
      {[llength $tie_problems] ? ": [some $tie_problems]" : ""}]"

  # Every spare input on a tie net of its own cluster
  set tie_nets {}
  set untied {}
  set inputs 0
  set table_nets {}
  dict for {name entry} $spares {
    lassign $entry inst index kind
    if {[dict get $is_tie $name]} {
      foreach iterm [signal_pins $inst OUTPUT] {
        if {[$iterm getNet] eq "NULL"} {
          lappend untied "$name/[[$iterm getMTerm] getName] drives no net"
        } else {
          dict set tie_nets [[$iterm getNet] getName] [list [$iterm getNet] $index]
          dict lappend table_nets $name [[$iterm getNet] getName]
        }
      }
      continue
    }
    foreach iterm [signal_pins $inst INPUT] {
      incr inputs
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend untied "$pin open"
        continue
      }
      dict lappend table_nets $name [$net getName]
      set drivers {}
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
          lappend drivers [$other getInst]
        }
      }
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        lappend untied "$pin on [plain [$net getName]] with [llength $drivers] drivers and\
          [llength [$net getBTerms]] ports"
        continue
      }
      set driver [lindex $drivers 0]
      set driver_name [$driver getName]
      set tie_ok [expr {[dict exists $is_tie $driver_name] && [dict get $is_tie $driver_name] && \
        [lindex [dict get $spares $driver_name] 1] == $index && \
        [[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
      set net_ok [expr {[regexp {^spare_([0-9]+)_tie_[0-9]+$} [$net getName] -> net_index] && \
        [scan $net_index %d] == $index}]
      if {!$tie_ok} {
        lappend untied "$pin driven by [plain $driver_name] ([[$driver getMaster] getName])"
      } elseif {!$net_ok} {
        lappend untied "$pin on [plain [$net getName]], not a tie net of its cluster"
      }
    }
  }
  verdict "inputs tied" [expr {[llength $untied] == 0 && $inputs > 0}] \
    "$inputs spare inputs[expr {[llength $untied] ? ", [llength $untied] not on a tie of their cluster: \
      [some $untied]" : " on tie cells of their own cluster"}]"

  # Every tie net loads spare inputs of its own cluster alone, within the fanout limit
  set load_problems {}
  set diodes 0
  set most 0
  dict for {net_name entry} $tie_nets {
    lassign $entry net index
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[is_diode $inst]} {
        incr diodes
        continue
      }
      incr loads
      if {![dict exists $is_tie $name] || [dict get $is_tie $name] || [lindex [dict get $spares $name] 1] != $index} {
        lappend load_problems "$net_name loads [plain $name]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend load_problems "$net_name reaches a port"
    }
    if {$loads > $spare_tie_fanout} {
      lappend load_problems "$net_name has $loads loads"
    }
    if {$loads == 0} {
      lappend load_problems "$net_name has no load"
    }
    set most [expr {max($most, $loads)}]
  }
  verdict "tie net loads" [expr {[llength $load_problems] == 0 && [dict size $tie_nets] > 0}] \
    "[dict size $tie_nets] tie nets, at most $most loads of $spare_tie_fanout[expr {$diodes ? \
      ", $diodes antenna diodes aside" : ""}][expr {[llength $load_problems] ? ": [some $load_problems]" : ""}]"

  # Every spare output open
  set loaded {}
  set outputs 0
  dict for {name entry} $spares {
    if {[dict get $is_tie $name]} continue
    lassign $entry inst
    foreach iterm [signal_pins $inst OUTPUT] {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set others {}
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend others "[plain [[$other getInst] getName]]/[[$other getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend others "port [plain [$bterm getName]]"
        }
        lappend loaded "$name/[[$iterm getMTerm] getName] on [plain [$net getName]] to [some $others 2]"
      }
    }
  }
  verdict "outputs open" [expr {[llength $loaded] == 0 && $outputs > 0}] \
    "$outputs spare outputs[expr {[llength $loaded] ? ", [llength $loaded] loaded: [some $loaded]" : " open"}]"

  # Placement: held, inside the core, and each cluster in a small box
  set loose {}
  set outside {}
  set boxes {}
  dict for {name entry} $spares {
    lassign $entry inst index
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      lappend loose "$name $status"
    }
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside $name
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $index]} {
      lassign [dict get $boxes $index] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $index $corners
  }
  verdict "placement fixed" [expr {[llength $loose] == 0}] \
    "[expr {[dict size $spares] - [llength $loose]}] of [dict size $spares] spares FIRM or LOCKED[expr \
      {[llength $loose] ? ", not: [some $loose]" : ""}]"
  verdict "inside the core" [expr {[llength $outside] == 0}] \
    "[expr {[dict size $spares] - [llength $outside]}] of [dict size $spares] spares placed inside the core[expr \
      {[llength $outside] ? ", not: [some $outside]" : ""}]"
  set wide {}
  set largest 0.0
  set centres {}
  dict for {index corners} $boxes {
    lassign $corners x0 y0 x1 y1
    set side [expr {max([um [expr {$x1 - $x0}]], [um [expr {$y1 - $y0}]])}]
    set largest [expr {max($largest, $side)}]
    if {$side > $cluster_box_limit} {
      lappend wide [format "spare_%02d %.1f um" $index $side]
    }
    if {$index in $full} {
      lappend centres [list $index [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]
    }
  }
  verdict "cluster size" [expr {[llength $wide] == 0}] \
    [format "largest cluster side %.1f um of %.0f%s" $largest $cluster_box_limit \
      [expr {[llength $wide] ? ", wider: [some $wide]" : ""}]]

  # Largest distance from a register to the centre of the nearest full cluster
  set distance_ok 0
  if {[llength $registers] == 0} {
    verdict "register distance" 0 "no register found"
  } elseif {[llength $centres] == 0} {
    verdict "register distance" 0 "no cluster holds the full mix"
  } else {
    set worst -1.0
    foreach register $registers {
      lassign $register name x y
      set nearest 1e12
      foreach centre $centres {
        lassign $centre index cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_index $index
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_register [list $name $x $y $nearest_index]
      }
    }
    lassign $worst_register name x y index
    verdict "register distance" [expr {$worst <= $spare_distance_limit}] \
      [format "%d registers, farthest %s at (%.1f, %.1f) is %.1f um from cluster spare_%02d, limit %.1f um" \
        [llength $registers] $name $x $y $worst $index $spare_distance_limit]
    set distance_ok 1
  }

  # Figures
  figure clusters [llength $indices]
  figure full_clusters [llength $full]
  figure cells [dict size $spares]
  figure tie_cells [dict size [dict filter $is_tie value 1]]
  foreach kind [lsort [dict keys $by_kind]] {
    figure kind_$kind [dict get $by_kind $kind]
  }
  figure area_um2 [format %.1f $spare_area]
  if {$cell_area > 0} {
    figure area_pct [format %.2f [expr {100.0 * $spare_area / $cell_area}]]
  }
  figure registers [llength $registers]
  if {$distance_ok} {
    figure max_distance_um [format %.1f $worst]
  }
  figure distance_limit_um $spare_distance_limit

  # Table of every spare for the run record
  if {[info exists env(SPARE_TABLE)] && $env(SPARE_TABLE) ne ""} {
    file mkdir [file dirname $env(SPARE_TABLE)]
    set channel [open $env(SPARE_TABLE) w]
    puts $channel "# Spare cells of $level from $env(SPARE_ODB)"
    puts $channel "# name, master, lower left corner in um, placement status, tie nets of the inputs or of the output"
    foreach name [lsort -dictionary [dict keys $spares]] {
      set inst [lindex [dict get $spares $name] 0]
      set box [$inst getBBox]
      set nets [expr {[dict exists $table_nets $name] ? [join [lsort -unique [dict get $table_nets $name]] ,] : "-"}]
      puts $channel [format "%-26s %-18s %10.3f %10.3f %-6s %s" $name [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus] $nets]
    }
    close $channel
    puts "spares: table of [dict size $spares] spares in $env(SPARE_TABLE)"
  } else {
    puts "spares: no table written, SPARE_TABLE is not set"
  }
}

if {[catch report message]} {
  verdict report 0 "stopped: [lindex [split $message \n] 0]"
}

# Every figure present, then the verdict
foreach name {clusters cells area_um2 area_pct max_distance_um} {
  if {![dict exists $figures $name]} {
    verdict figures 0 "spare_$name not measured"
  }
}
if {[llength $failed]} {
  puts "spares: FAIL: [join $failed {; }]"
  exit 1
}
puts "spares: PASS"
