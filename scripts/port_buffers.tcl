# Port buffer check
read_db $::env(PORTS_ODB)
set block [ord::get_db_block]

# Accept an input that meets only buffers and an output that a buffer drives alone.
# Hold repair puts delay cells at some ports, and they count as buffers. Antenna diodes are left aside.
proc buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return 0
  }
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend iterms $iterm
    }
  }
  if {[$bterm getIoType] eq "OUTPUT" && [llength $iterms] != 1} {
    return 0
  }
  foreach iterm $iterms {
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      return 0
    }
  }
  return [expr {[llength $iterms] > 0}]
}

# Check every signal port but the clock
set count 0
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  if {[buffered $bterm]} {
    incr count
  } else {
    lappend missing [$bterm getName]
  }
}

foreach name [lsort -dictionary $missing] {
  puts "ports: $name has no buffer of its own"
}
puts "ports: $count ports buffered, [llength $missing] not, in $::env(PORTS_ODB)"
if {[llength $missing] > 0 || $count == 0} {
  exit 1
}
