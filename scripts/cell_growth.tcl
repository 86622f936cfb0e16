# Cell growth by class
set odb $::env(GROWTH_ODB)
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# Name the class of one instance, by master first and then by the names that the flow and OpenROAD give
proc class_of {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  if {[[$inst getMaster] isBlock]} { return macros }
  if {[regexp {^sg13g2_(fill|decap)_} $master]} { return fill }
  if {$master eq "sg13g2_antennanp"} { return antenna }
  if {[regexp {^sg13g2_tie(hi|lo)$} $master]} { return tie }
  if {[regexp {^(clkbuf_|clkload[0-9]|delaybuf_|clkleaf_|clksplit_|clkgate_delay_|clkdelay_|eco_clkdelay_|eco_skew_)} $name]} { return clock_tree }
  if {[regexp {^(input|output)(_|[0-9])|^slice_out_} $name]} { return port_buffers }
  if {[regexp {^(hold[0-9]|eco_hold_)} $name]} { return hold }
  if {[regexp {^(rebuffer|split|clone)[0-9]} $name]} { return timing_repair }
  if {[regexp {^(place|fanout|wire|load_slew|max_cap|max_length)[0-9]|^eco_load_} $name]} { return design_repair }
  if {[regexp {^sg13g2_s?lgcp_} $master]} { return clock_gates }
  if {[regexp {^sg13g2_sdf} $master]} { return scan }
  if {[regexp {^_[0-9]+_$} $leaf] || [string match {*[/$]*} $name]} { return logic }
  return unclassified
}

# Find the plain flop of each scan flop, whose area the scan swap replaced
proc plain_area {master} {
  set plain [[ord::get_db] findMaster [regsub {^sg13g2_s} [$master getName] sg13g2_]]
  if {$plain eq "NULL"} {
    error "growth: [$master getName] has no plain twin"
  }
  return [expr {[$plain getWidth] * double([$plain getHeight])}]
}

# Count instances and area of every class
set classes {logic scan clock_tree clock_gates port_buffers design_repair timing_repair hold antenna tie unclassified}
foreach class [concat $classes macros fill] {
  dict set count $class 0
  dict set area $class 0.0
}
set strays {}
foreach inst [$block getInsts] {
  set class [class_of $inst]
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * double([$master getHeight])}]
  dict incr count $class

  # Book a scan flop's plain-flop area under logic and only its excess under scan
  if {$class eq "scan"} {
    set plain [plain_area $master]
    dict set area logic [expr {[dict get $area logic] + $plain}]
    set size [expr {$size - $plain}]
  }
  dict set area $class [expr {[dict get $area $class] + $size}]
  if {$class eq "unclassified" && [llength $strays] < 10} {
    lappend strays "[$inst getName] ([$master getName])"
  }
}

# Report each class against the core less the macros, and at the top against the spine between the slice rows.
# A netlist before the floorplan has no core, so its shares stay blank.
set core [$block getCoreArea]
set free [expr {([$core dx] * double([$core dy]) - [dict get $area macros]) / $um2}]
set upper [$block findInst u_slice0]
set lower [$block findInst u_slice3]
if {$upper ne "NULL" && $lower ne "NULL" && [$upper isPlaced]} {
  set spine [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
  set free [expr {[[$block getDieArea] dx] * double($spine) / $um2}]
}
proc share {value} {
  global free
  if {$free <= 0} {
    return -
  }
  return [format %.2f [expr {100 * $value / $free}]]
}
set total_count 0
set total_area 0.0
foreach class $classes {
  incr total_count [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class] / $um2}]
}
puts "growth: $odb"
puts [format "growth: %-14s %9s %12s %7s" class instances "area um2" "% free"]
foreach class $classes {
  set class_area [expr {[dict get $area $class] / $um2}]
  puts [format "growth: %-14s %9d %12.0f %7s" $class [dict get $count $class] $class_area [share $class_area]]
}
puts [format "growth: %-14s %9d %12.0f %7s" total $total_count $total_area [share $total_area]]
puts [format "growth: %d macros and %d fill cells left out; scan counts the scan flops and their area over plain flops" \
  [dict get $count macros] [dict get $count fill]]

# Fail on an instance that no class takes
foreach stray $strays {
  puts "growth: unclassified $stray"
}
if {[dict get $count unclassified] > 0} {
  puts "growth: [dict get $count unclassified] unclassified instances"
  exit 1
}
