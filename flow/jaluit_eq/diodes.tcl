# Antenna diodes at the slice edges

# Put a diode beside every slice input and beside every gate that a slice output drives.
# The slice abstract carries no antenna figures, so the router cannot see the gate area behind a slice input
# or count the slice's driver as a discharge path on a net that leaves it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tap_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue

    # Collect the pins that need a diode on this net
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } else {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend targets $sink
        }
      }
    }

    # Place each diode at its pin and join it to the net
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      if {!$found} {
        set box [[$target getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set diode [odb::dbInst_create $block $diode_master "antenna_[incr diodes]"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
}
puts "diodes: $diodes antenna diodes at the slice edges"
global_connect
detailed_placement
check_placement
