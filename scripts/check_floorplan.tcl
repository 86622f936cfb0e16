# Floorplan and scan check

set design $::env(DESIGN)
set odb $::env(OUT_DIR)/7_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
puts "check: $design from $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Print one result and count a failure
proc verdict {name ok detail} {
  global failures
  puts [format "check: %-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {shape {grow 0}} {
  return [list [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
    [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
}

# Collect blocks and standard cells
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells $inst
  }
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Level targets. The placed utilization is bounded at 0.70 in the slice,
# because its long horizontal routes have Metal3 alone.
if {$design eq "tap_slice"} {
  set halo [expr {round(10.0 * $dbu)}]
  set signal_top Metal4
  set supply_layer TopMetal1
  set edge_layers {south {Metal2 Metal4}}
  set utilization_window {0.45 0.70}
} else {
  set halo 0
  set signal_top Metal5
  set supply_layer TopMetal2
  set edge_layers {south {Metal2 Metal4} west {Metal3 Metal5} east {Metal3 Metal5}}
  set utilization_window {0.45 0.72}
}

# Outline against the flow settings
if {$design eq "tap_slice"} {
  set sram_width 0
  foreach inst $macros {
    set sram_width [expr {max($sram_width, [um [[$inst getMaster] getWidth]])}]
  }
  set width_ok [expr {$die_width > $sram_width + 20 && abs($die_width - $::env(SLICE_WIDTH)) < 0.01}]
  set height_ok [expr {$::env(SLICE_HEIGHT) eq "" ? $die_height > 0 : abs($die_height - $::env(SLICE_HEIGHT)) < 0.01}]
  verdict outline [expr {$width_ok && $height_ok}] \
    [format "%.2f x %.2f um, flow width %s, height %s" $die_width $die_height \
      $::env(SLICE_WIDTH) \
      [expr {$::env(SLICE_HEIGHT) eq "" ? "from utilization" : $::env(SLICE_HEIGHT)}]]
} else {
  set slice [lindex $macros 0]
  set width [expr {2 * [um [[$slice getMaster] getWidth]] + $::env(CHANNEL_WIDTH)}]
  verdict outline [expr {$die_width - $width > -0.01 && $die_width - $width < 0.48}] \
    [format "%.2f x %.2f um, from the slices and channel %.2f um wide" $die_width $die_height $width]
}

# Macro placement
set macro_boxes {}
if {$design eq "tap_slice"} {
  set srams [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros]
  verdict "SRAM count" [expr {[llength $srams] == 2}] "[llength $srams] SRAMs"
  if {[llength $srams] == 2} {
    lassign $srams upper lower
    set names [list [$upper getName] [$lower getName]]
    verdict "SRAM names" [expr {[string match {u_store*u_sram_low*} [lindex $names 0]] && \
      [string match {u_store*u_sram_high*} [lindex $names 1]]}] "upper [lindex $names 0], lower [lindex $names 1]"
    set orientations [list [$upper getOrient] [$lower getOrient]]
    verdict "SRAM orientation" [expr {$orientations eq {R0 MX}}] $orientations
    set status [list [$upper getPlacementStatus] [$lower getPlacementStatus]]
    verdict "SRAM fixed" [expr {[lsearch -not -all -regexp $status {^(FIRM|LOCKED|COVER)$}] eq ""}] $status
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set north_gap [um [expr {[$core yMax] - [$upper_box yMax]}]]
    set west_gap [um [expr {[$upper_box xMin] - [$core xMin]}]]
    set south_gap [um [expr {[$lower_box yMin] - [$core yMin]}]]
    set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    verdict "SRAMs stacked at the chain-input end" [expr {$north_gap >= 0 && $north_gap < 10 && abs($west_gap) < 0.5 && \
      [$upper_box xMin] == [$lower_box xMin]}] \
      [format "%.2f um below the core top, %.2f um from the west core edge" $north_gap $west_gap]
    verdict "no rows under the lower SRAM" [expr {abs($south_gap) < 0.5}] \
      [format "%.2f um above the core bottom" $south_gap]
    verdict "SRAM channel" [expr {$channel >= 2 * [um $halo] + 20 && $channel <= 200}] [format "%.2f um" $channel]
  }
  foreach sram $macros {
    lappend macro_boxes [box [$sram getBBox] $halo]
  }
} else {
  array set slices {}
  foreach inst $macros {
    set slices([$inst getName]) $inst
  }
  verdict "slice count" [expr {[lsort [array names slices]] eq {u_slice0 u_slice1 u_slice2 u_slice3}}] \
    [lsort [array names slices]]
  if {[array size slices] == 4} {
    set orientations {}
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
      lappend orientations [$slices($name) getOrient]
      lappend macro_boxes [box [$slices($name) getBBox]]
    }
    verdict "slice orientation" [expr {$orientations eq {R0 R0 R180 R180}}] $orientations
    lassign [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$slices($name) getBBox}] s0 s1 s2 s3
    set top_channel [um [expr {[$s1 xMin] - [$s0 xMax]}]]
    set bottom_channel [um [expr {[$s2 xMin] - [$s3 xMax]}]]
    set spine [um [expr {[$s0 yMin] - [$s3 yMax]}]]
    verdict "slice channels" [expr {$top_channel > 0 && $top_channel <= 30 && $bottom_channel > 0 && \
      $bottom_channel <= 30}] [format "%.2f and %.2f um" $top_channel $bottom_channel]
    set spine_ok [expr {$spine > 0 && ($::env(SPINE_HEIGHT) eq "" || abs($spine - $::env(SPINE_HEIGHT)) < 3.78)}]
    verdict "spine" $spine_ok [format "%.2f um high, flow height %s" $spine \
      [expr {$::env(SPINE_HEIGHT) eq "" ? "from utilization" : $::env(SPINE_HEIGHT)}]]
  }
}

# Keep-outs round the SRAMs
set intruders 0
foreach inst $cells {
  set cell_box [box [$inst getBBox]]
  foreach keep_out $macro_boxes {
    if {[overlaps $cell_box $keep_out]} {
      incr intruders
    }
  }
}
verdict "keep-outs" [expr {$intruders == 0}] "$intruders cells inside a macro or its [um $halo] um halo"

# Utilization
if {$design eq "tap_slice"} {
  set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach inst $macros {
    set free_area [expr {$free_area - [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
  set what "cells over the core less the SRAMs, target 0.54 at freeze"
} else {
  set free_area [expr {$die_width * $spine}]
  set what "cells over the spine, target 0.58 at freeze"
}
set utilization [expr {$cell_area / $free_area}]
lassign $utilization_window low high
set detail [format "%.3f of %.0f um2, window %.2f to %.2f, %s" $utilization $free_area $low $high $what]

# Judge the window on the placed database only. The tree, hold repair and the ECO passes add cells after
# placement, and sign-off's routing and DRC checks judge the routed layout, so a later database reports its figure.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  puts [format "check: %-4s %-28s %s" info utilization "$detail, window judged on the placed database"]
} else {
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] $detail
}

# Pin sides and layers
set misplaced {}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  set pins [$bterm getBPins]
  if {$type in {POWER GROUND}} {
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $supply_layer} {
          lappend misplaced "$name on [[$shape getTechLayer] getName]"
        }
      }
    }
    dict incr counts supply
    continue
  }
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set side other
  if {[$shape yMin] == [$die yMin]} { set side south }
  if {[$shape xMin] == [$die xMin]} { set side west }
  if {[$shape xMax] == [$die xMax]} { set side east }
  if {[$shape yMax] == [$die yMax]} { set side north }

  # Expected side of each port group
  if {$design eq "tap_slice"} {
    set expected south
    set inside 1
    if {[string match chain_*_i* $name]} {
      lappend pin_x(chain_in) $x
    } elseif {[string match chain_*_o* $name]} {
      lappend pin_x(chain_out) $x
    } else {
      lappend pin_x(middle) $x
    }
  } else {
    if {[string match fe_* $name]} {
      set expected west
      set inside 1
    } elseif {[string match sym_* $name]} {
      set expected east
      set inside 1
    } else {
      set expected south
      set inside [expr {[info exists s3] && [$shape xMin] >= [$s3 xMax] && [$shape xMax] <= [$s2 xMin]}]
    }
  }
  set allowed [dict get $edge_layers $expected]
  if {$side ne $expected || $layer ni $allowed || !$inside} {
    lappend misplaced "$name $side $layer"
  }
  foreach keep_out $macro_boxes {
    lassign $keep_out low_x low_y high_x high_y
    if {$design eq "tap_slice" && [$shape xMax] > $low_x && [$shape xMin] < $high_x} {
      lappend misplaced "$name under an SRAM"
    }
  }
  dict incr counts $side
}
verdict "pin sides and layers" [expr {[llength $misplaced] == 0}] \
  "$counts[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 9]" : ""}]"

# Chain input west of every other slice pin, chain output east of them
if {$design eq "tap_slice"} {
  set ordered [expr {[info exists pin_x(chain_in)] && [info exists pin_x(chain_out)] && [info exists pin_x(middle)] && \
    [tcl::mathfunc::max {*}$pin_x(chain_in)] < [tcl::mathfunc::min {*}$pin_x(middle)] && \
    [tcl::mathfunc::min {*}$pin_x(chain_out)] > [tcl::mathfunc::max {*}$pin_x(middle)]}]
  verdict "pin order" $ordered "chain inputs west, chain outputs east of the other pins"
}

# Routing layers set by the flow
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
verdict "routing layers" [expr {$max_level > 0 && $max_level <= $top_level}] \
  "signals up to routing level $max_level, $signal_top is level $top_level"

# Follow a net through buffers to the scan inputs and ports it reaches
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found "port:[$bterm getName]"
    }
  }
  return $found
}

# Scan chains of the own logic
set flops {}
set unscanned 0
set spare_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *gcp* [$master getName]]} continue
  # Spare flops stay out of the chains until an ECO uses one
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    incr unscanned
  } else {
    dict set flops [$inst getName] 0
  }
}
verdict "every flop scanned" [expr {$unscanned == 0 && [dict size $flops] > 0}] \
  "[dict size $flops] scan flops, $unscanned without scan, $spare_flops spare flops outside the chains"

set chains 0
set lengths {}
set broken {}
for {set port 0} {$port < 4} {incr port} {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend broken "scan_in\[$port\] missing"
    continue
  }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  while {[llength $loads] == 1 && ![string match port:* [lindex $loads 0]]} {
    set inst [lindex $loads 0]
    if {[dict get $flops [$inst getName]]} {
      lappend broken "[$inst getName] twice"
      break
    }
    dict set flops [$inst getName] 1
    incr length
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  if {$loads eq [list "port:scan_out\[$port\]"]} {
    incr chains
    lappend lengths $length
  } else {
    lappend broken "chain $port ends at [lrange $loads 0 2] after $length flops"
  }
}
set left [llength [lsearch -all [dict values $flops] 0]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict "scan chains" [expr {$chains == 4 && $left == 0 && $spread <= 1}] \
  "$chains of 4 complete, lengths $lengths, $left flops off the chains[expr {[llength $broken] ? ", $broken" : ""}]"

# Slice chains reach their own top ports, through buffers
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet]]
        }
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

if {$design ne "tap_slice"} {
  set unjoined {}
  for {set slice 0} {$slice < 4} {incr slice} {
    for {set bit 0} {$bit < 4} {incr bit} {
      set port [expr {4 + 4 * $slice + $bit}]
      set scan_in [reached [[$block findBTerm "scan_in\[$port\]"] getNet]]
      if {$scan_in ne [list "u_slice$slice/scan_in\[$bit\]"]} {
        lappend unjoined "scan_in\[$port\]"
      }
      set driver [$block findInst u_slice$slice]
      set scan_out [reached [[$driver findITerm "scan_out\[$bit\]"] getNet]]
      if {$scan_out ne [list "scan_out\[$port\]"]} {
        lappend unjoined "scan_out\[$port\]"
      }
    }
  }
  verdict "slice scan ports" [expr {[llength $unjoined] == 0}] \
    "[expr {32 - [llength $unjoined]}] of 32 joined[expr {[llength $unjoined] ? ", open: $unjoined" : ""}]"
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
