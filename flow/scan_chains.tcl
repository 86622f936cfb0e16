# Scan chain stitching by location

# Order the scan flops in a serpentine of horizontal bands and cut the order into equal chains,
# from scan_in[first + k] to scan_out[first + k]
proc stitch_scan_chains {count first} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(15.12 * $dbu)}]
  set y_base [[$block getCoreArea] yMin]

  # Sort the flops along the serpentine
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {($y - $y_base) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set port [expr {$first + $chain}]

    # Feed the first flop from the scan input port
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $previous_net
    }

    # Run each flop's scan input from the one before it
    foreach item [lrange $flops $start $end] {
      set inst [lindex $item 2]
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $previous_net
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${port}_[$inst getId]"]
        $q connect $net
      }
      set previous_net [$q getNet]
    }

    # Drive the scan output port from the last flop, dropping its tie cell
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    puts "scan: chain $port has [expr {$end - $start + 1}] flops"
  }
}
