# Antenna repair on detailed routes

# Repair antennas in rounds until none is left or the round limit is reached, and return the rounds taken.
# Each round takes the fill out so that diodes find free sites, puts it back and routes the diodes in.
proc repair_antenna_rounds {drc_report max_rounds args} {
  set round 0
  while {[check_antennas] > 0 && $round < $max_rounds} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 {*}$args
    check_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  return $round
}

# Count the violations in a report of the detailed router
proc route_violations {drc_report} {
  set count 0
  if {[file exists $drc_report]} {
    set count [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
  }
  return $count
}

# Route an ECO pass in detail on its new global routes, fill the rows, repair antennas as the routing stage does,
# and report what is left
proc route_eco_pass {stage reports name} {
  set drc_report $reports/${name}_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

  # Fill the rows again
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  # Allow up to five rounds. On the top's second pass of the trial top-fallback three rounds left one net
  # (scan_in[1], ratio 906 on Metal2), which the stage passed on and sign-off then failed.
  # Allow congestion as well. The global routes of an ECO pass finish with congestion, as at global route,
  # which the diodes' reroute would mark in the guides and the router would refuse (DRT-0352).
  set round [repair_antenna_rounds $drc_report 5 -allow_congestion]
  puts "$stage: $round rounds of antenna repair"

  # Report the antennas and rule violations left
  set antenna_report $reports/${name}_antennas.rpt
  set antenna_nets [check_antennas -report_file $antenna_report]
  if {$antenna_nets > 0} {
    puts "$stage: ANTENNA $antenna_nets nets still break an antenna rule after $round rounds, see $antenna_report"
  }
  check_placement
  puts "$stage: [route_violations $drc_report] routing rule violations"
}
