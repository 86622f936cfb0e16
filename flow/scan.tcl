# Scan insertion
source $::env(FLOW_DIR)/common.tcl
load_stage $out/1_synth.odb
set block [ord::get_db_block]

# Swap every flop for its scan twin
scan_replace

# Tie every scan enable to the scan_en port
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  incr flops
}
puts "scan: $flops scan flops on scan_en"

# Stop on a flop that has no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL"} {
    error "scan: [$inst getName] ([$master getName]) has no scan input"
  }
}
require {$flops > 0} "no flop was scanned"

write_db $out/2_scan.odb
