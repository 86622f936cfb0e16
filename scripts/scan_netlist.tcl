# Netlist of a placed level for simulation
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Rename internal nets that carry a port bit's name after port buffering.
# write_verilog writes such a net unescaped, so it would alias the port bit and give it two drivers.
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
write_verilog $::env(NETLIST_VERILOG)
