# Internal nets named after ports

# Rename internal nets that carry a port bit's name after port buffering.
# write_verilog writes such a net unescaped, so it would alias the port bit and give it two drivers.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "${name}_internal"
    incr renamed
  }
}
puts "netlist: renamed $renamed internal nets that carried port names"

# Rename nets that share a name with an instance, which Verilog does not allow in one scope
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr clashes
  }
}
puts "netlist: renamed $clashes nets that shared an instance's name"
