# Instance names and masters of a database, for the cost of a stage's changes

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(MASTERS_MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(MASTERS_ODB)
set channel [open $::env(MASTERS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel
puts "masters: [llength [[ord::get_db_block] getInsts]] instances of $::env(MASTERS_ODB)"
