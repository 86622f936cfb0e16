# Die, rows and pins of a released level

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(RELEASE_MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(RELEASE_ODB)
set block [ord::get_db_block]

# Remove every standard cell, the wiring and the supply shapes, which leaves the outline, rows, tracks, pins
# and macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Write the core as whole rows over it. DEF gives the core only as the rows' extent, and the top keeps rows only
# in its spine, which would read as a smaller core.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set sites [expr {[$core dx] / $site_width}]
set rows [expr {[$core dy] / $site_height}]
for {set index 0} {$index < $rows} {incr index} {
  set orient [expr {$index % 2 ? "R0" : "MX"}]
  odb::dbRow_create $block ROW_$index $site [$core xMin] [expr {[$core yMin] + $index * $site_height}] $orient \
    HORIZONTAL $sites $site_width
}

# Report what is left, so that the committed file can be compared with its source
puts [format "release def: %s, die %s, %d rows, %d pins, %d macros" [$block getName] \
  [[$block getDieArea] ll][[$block getDieArea] ur] [llength [$block getRows]] [llength [$block getBTerms]] \
  [llength [$block getInsts]]]
write_def $::env(RELEASE_DEF)
