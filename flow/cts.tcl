# Clock tree
source $::env(FLOW_DIR)/common.tcl
load_stage $out/7_place.odb
source $::env(FLOW_DIR)/$design/routing.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports $out/reports

# Build the tree with leaf clusters of eight, because the kit limits every net to a fanout of eight.
# A hardened slice is a macro sink whose view gives its insertion delay, and the tree builder balances against it.
# No buf_16 anywhere: one switches 0.156 pJ a cycle in its own cells against 0.078 for a buf_8, and the tree builder
# chose it for every level when it was on the list (212 of the slice's 224 clock buffers).
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none
detailed_placement

# Split leaf nets whose sinks lie far from their driver. The tree builder can leave a few sinks hundreds of
# microns from the leaf buffer that it hangs them on (one such 570 um leaf broke the clock slew limit at typical);
# a buffer at the far sinks' centre drives them instead.
proc split_far_clock_leaves {max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_distance * $dbu}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      # Only registers: buffers of the tree, clock gates and SRAMs keep their places in it
      set sink [[$iterm getInst] getMaster]
      if {[$sink isBlock] || [regexp {^sg13g2_(buf|s?lgcp)_} [$sink getName]]} continue
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] == 0} continue
    set x [expr {$sum_x / double([llength $far]) / $dbu}]
    set y [expr {$sum_y / double([llength $far]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins [get_pins $far] \
      -location [list $x $y] -buffer_name clkleaf_$count -net_name clkleaf_net_$count
    puts [format "cts: %d sinks of %s moved to clkleaf_%d at %.1f %.1f" [llength $far] [$net getName] $count $x $y]
    incr count
  }
  puts "cts: $count leaf nets split"
}
split_far_clock_leaves 150

# Split clock nets that drive more than eight sinks. The H-tree of a gated branch can hang all sixteen of its
# last-level buffers on its root buffer (the slice's coefficient and shift gates), where the kit allows eight.
# Every sink of such a net then gets one more buffer, so the net's sinks stay balanced among themselves.
proc split_wide_clock_nets {max_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      regsub -all {([][*?])} [string map {\\ ""} [[$iterm getInst] getName]] {\\\1} inst_name
      lappend sinks [list $x $y $inst_name/[[$iterm getMTerm] getName]]
    }
    if {[llength $sinks] <= $max_fanout} continue
    set groups [expr {int(ceil([llength $sinks] / double($max_fanout)))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set sorted [lsort -real -index 0 $sinks]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink x y name
        lappend pins $name
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / double([llength $group] * $dbu)}]
      set y [expr {$sum_y / double([llength $group] * $dbu)}]
      set load_pins [get_pins $pins]
      require {[llength $load_pins] == [llength $pins]} "every sink of [$net getName] found by the timer"
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $load_pins \
        -location [list $x $y] -buffer_name clksplit_$count -net_name clksplit_net_$count
      incr count
    }
    puts "cts: [$net getName] split into $groups nets of at most $size sinks"
  }
  puts "cts: $count split buffers"
}
split_wide_clock_nets 8

# Take the leaf buffers of the tree down to a buf_4. A leaf drives at most eight registers within its cluster,
# about 60 fF, and a buf_4 switches half the energy of a buf_8 and a quarter of a buf_16 in its own cells, with a
# quarter of a buf_16's input capacitance on the level above. A buf_4 leaf is about 0.15 ns slower at slow, which
# a register that launches a near-critical path cannot give: on the slice's first trial, the read data registers
# launched the update's product paths 0.15 ns later and the routed slice missed by 0.38 ns. A leaf whose registers
# launch a path with less than the launch margin at the placement estimate keeps a buf_8.
proc shrink_clock_leaves {leaf_cell launch_cell launch_margin} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster $leaf_cell]
  set launch_master [[ord::get_db] findMaster $launch_cell]
  set shrunk 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]} continue

    # A leaf drives registers, clock gates and the tree builder's dummy loads, inverters with no output net
    set leaf 1
    set launch_slack 1e9
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set name [[$sink getMaster] getName]
      if {[regexp {^sg13g2_s?dfrbpq_} $name]} {
        regsub -all {([][*?])} [string map {\\ ""} [$sink getName]] {\\\1} sink_name
        set slack [get_property [get_pins $sink_name/Q] slack_max]
        if {$slack ne "INF"} {
          set launch_slack [expr {min($launch_slack, $slack)}]
        }
        continue
      }
      if {[regexp {^sg13g2_s?lgcp_} $name]} continue
      if {[regexp {^sg13g2_inv_} $name] && [[$sink findITerm Y] getNet] eq "NULL"} continue
      set leaf 0
      break
    }
    if {!$leaf} continue
    if {$launch_slack < $launch_margin} {
      $inst swapMaster $launch_master
      incr kept
    } else {
      $inst swapMaster $leaf_master
      incr shrunk
    }
  }
  puts "cts: $shrunk leaf buffers taken down to $leaf_cell, $kept launching near-critical paths to $launch_cell"
}
# Keep a buf_8 leaf where a register launches within a margin at the placement estimate. On release 1.3's top,
# 5% of the registers with less than 1 ns at the end of this stage lost more than 0.13 ns by sign-off, and on its
# slice more than 0.25 ns, so the top keeps 0.25 ns. The slice keeps no margin, because its power goal had
# 0.12 mW left and each buf_8 leaf costs about 6 uW more than a buf_4.
set launch_margin [dict get {tap_slice 0.0 jaluit_eq 0.25} $design]
estimate_parasitics -placement
shrink_clock_leaves sg13g2_buf_4 sg13g2_buf_8 $launch_margin
estimate_parasitics -placement

# The level's own port buffers, where it has any, once the scan chains reach their ports
if {[file exists $::env(FLOW_DIR)/$design/ports.tcl]} {
  source $::env(FLOW_DIR)/$design/ports.tcl
}
detailed_placement

# Count port budgets from the built tree
reload_constraints_after_tree
estimate_parasitics -placement
if {[file exists $::env(FLOW_DIR)/$design/clock.tcl]} {
  source $::env(FLOW_DIR)/$design/clock.tcl
}
report_clock_skew -setup -corner slow > $reports/cts_skew.rpt
report_stage_slack "cts before repair"

# Useful skew at the clock gates whose registers miss setup, ahead of repair, with port registers kept 0.45 ns
# from the mean arrival
source $::env(FLOW_DIR)/clock_gates.tcl
set gate_plan [delay_clock_gates sg13g2_buf_8 0.1 0.3 0.8 0.5 0.45]
detailed_placement
estimate_parasitics -placement
report_clock_gates $gate_plan
report_stage_slack "cts after gate delays"

# Repair setup, then hold at both corners with a small margin, because the SRAM inputs need hold at the slow corner too
# A setup margin of 0.3 ns, because global routing took the placed slice from -0.14 to -1.9 ns before repair
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp -setup_margin 0.3
remove_buffer_chains
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering -setup_margin 0.3
repair_timing -hold -hold_margin 0.04

# Size down where the slice's paths keep slack, for its power goal, which had 0.12 mW left in release 1.3.
# A trial slice with the spares read 40.05 mW without this step (run dev15b).
if {$design eq "tap_slice"} {
  repair_timing -recover_power 100
}
detailed_placement
check_placement

# Report the tree and the repaired timing
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 5 > $reports/cts_hold_slow.rpt
report_clock_min_period
report_stage_slack cts

write_db $out/8_cts.odb
