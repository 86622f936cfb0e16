# Bad copies of a database with spares

proc say {text} {
  puts "spare test: $text"
}

proc stop {text} {
  say "cannot make the fault: $text"
  exit 1
}

foreach name {SPARE_GOOD_ODB SPARE_BAD_ODB SPARE_FAULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set fault $::env(SPARE_FAULT)
if {![file exists $::env(SPARE_GOOD_ODB)]} {
  stop "$::env(SPARE_GOOD_ODB) does not exist"
}
say "$fault: reading $::env(SPARE_GOOD_ODB)"
read_db $::env(SPARE_GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Spares by cluster, in name order
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
    dict lappend spares [scan $index %d] $inst
  }
}
if {[dict size $spares] == 0} {
  stop "no spare in the database"
}
set indices [lsort -integer [dict keys $spares]]
set middle [lindex $indices [expr {[llength $indices] / 2}]]
set cluster [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $spares $middle]]

switch -- $fault {
  cluster_removed {
    set nets {}
    foreach inst $cluster {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      $net setDoNotTouch 0
    }
    foreach inst $cluster {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    dict for {name net} $nets {
      odb::dbNet_destroy $net
    }
    say [format "deleted cluster spare_%02d of %d: %d cells and %d tie nets" $middle [llength $indices] \
      [llength $cluster] [dict size $nets]]
    say "expect FAIL of cluster numbering"
  }
  resized {
    # First spare of the middle cluster whose kind comes in a larger drive strength
    set done 0
    foreach inst $cluster {
      set name [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_.+)_([0-9]+)$} $name -> base strength]} continue
      set larger NULL
      for {set next [expr {$strength + 1}]} {$next <= 16} {incr next} {
        set larger [$db findMaster ${base}_$next]
        if {$larger ne "NULL"} break
      }
      if {$larger eq "NULL"} continue
      $inst setDoNotTouch 0
      if {![$inst swapMaster $larger]} {
        stop "[$inst getName] does not take [$larger getName]"
      }
      say "swapped [$inst getName] from $name to [$larger getName]"
      set done 1
      break
    }
    if {!$done} {
      stop "no spare of cluster $middle comes in a larger size"
    }
    say "expect FAIL of cluster mix"
  }
  loaded {
    # First spare of the middle cluster with a signal output, and the register nearest to it
    set spare NULL
    foreach inst $cluster {
      if {[string match *_tie* [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set spare $inst
          set output $iterm
          break
        }
      }
      if {$spare ne "NULL"} break
    }
    if {$spare eq "NULL"} {
      stop "no spare of cluster $middle has an output"
    }
    lassign [$spare getLocation] sx sy
    set nearest 1e18
    set register NULL
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
      lassign [$inst getLocation] x y
      set distance [expr {hypot(double($x - $sx), double($y - $sy))}]
      if {$distance < $nearest} {
        set nearest $distance
        set register $inst
      }
    }
    if {$register eq "NULL"} {
      stop "no register with a scan input"
    }
    set scan_input [$register findITerm SCD]
    set was [expr {[$scan_input getNet] eq "NULL" ? "no net" : [[$scan_input getNet] getName]}]
    set net [odb::dbNet_create $block fault_load]
    $spare setDoNotTouch 0
    if {[$output getNet] ne "NULL"} {
      $output disconnect
    }
    $output connect $net
    $scan_input disconnect
    $scan_input connect $net
    say "joined [$spare getName]/[[$output getMTerm] getName] to [string map {\\ ""} [$register getName]]/SCD\
      (was on [string map {\\ ""} $was]) by net fault_load"
    say "expect FAIL of outputs open"
  }
  default {
    stop "unknown fault $fault, one of cluster_removed, resized, loaded"
  }
}

write_db $::env(SPARE_BAD_ODB)
say "$fault: wrote $::env(SPARE_BAD_ODB)"
