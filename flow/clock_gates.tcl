# Useful skew at clock gates, after the tree is built and before timing repair
#
# The tree builder balances a gated branch against the free branches only coarsely, and on placement estimates.
# On the slice's global-route wires the product registers behind their gate sat 0.36 to 0.39 ns before the read
# data registers that feed them, while the paths that the product registers launch had 2.8 ns to spare. Each
# gate whose registers miss setup (within the repair margin) and whose registers' own outputs have slack gets
# delay buffers ahead of its clock pin: the launch slack less a reserve, at most max_delay.
# Where a gate clocks port registers of the functional mode, their latest clock also stays within port_cap of
# the mean arrival. In run rel6 five buffers put the update product registers 0.502 ns after the mean here
# and 0.505 ns at sign-off, against its port skew limit of 0.5 ns.

# Name of an instance pin as the timer knows it
proc sta_pin_name {inst mterm} {
  regsub -all {([][*?])} [string map {\\ ""} [$inst getName]] {\\\1} name
  return $name/$mterm
}

# Registers behind a clock gate, through the buffers of its tree
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach out [$sink getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      } elseif {[string match *df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $sink
      }
    }
  }
  return $registers
}

proc delay_clock_gates {buffer_cell buffer_delay capture_margin launch_reserve max_delay port_cap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [port_registers]
  set mean [mean_clock_arrival clk slow]
  set plan {}
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
    set registers [gated_registers $gate]
    if {[llength $registers] == 0} continue
    set capture 1e9
    set launch 1e9
    set arrival 0.0
    set gate_max_delay $max_delay
    foreach reg $registers {
      set capture [expr {min($capture, [get_property [get_pins [sta_pin_name $reg D]] slack_max])}]
      set launch [expr {min($launch, [get_property [get_pins [sta_pin_name $reg Q]] slack_max])}]
      set arrival [expr {$arrival + [get_property [get_pins [sta_pin_name $reg CLK]] arrival_max_rise]}]
      set clock_pin [get_pins [sta_pin_name $reg CLK]]
      if {[dict exists $ports [get_full_name [get_cells -of_objects $clock_pin]]]} {
        set late [pin_clock_arrival $clock_pin slow]
        set gate_max_delay [expr {min($gate_max_delay, $mean + $port_cap - $late)}]
      }
    }
    set arrival [expr {$arrival / [llength $registers]}]
    set count 0
    if {$capture < $capture_margin} {
      set delay [expr {min($launch - $launch_reserve, $gate_max_delay)}]
      set count [expr {max(0, int(floor($delay / $buffer_delay)))}]
    }
    puts [format "clock: gate %s, %d registers at %.3f ns, setup slack %.3f ns in and %.3f ns out, %.3f ns allowed, %d delay buffers" \
      [$gate getName] [llength $registers] $arrival $capture $launch $gate_max_delay $count]
    if {$count > 0} { lappend plan $gate $count }
  }

  # Insert once every gate is measured, ahead of its clock pin, beside the gate
  set inserted 0
  foreach {gate count} $plan {
    lassign [[$gate findITerm CLK] getAvgXY] ok x y
    for {set index 0} {$index < $count} {incr index} {
      set pin [get_pins [sta_pin_name $gate CLK]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkgate_delay_$inserted -net_name clkgate_delay_net_$inserted
      incr inserted
    }
  }
  puts "clock: $inserted gate delay buffers"
  return $plan
}

# Report the gated registers' clock arrival after the change
proc report_clock_gates {plan} {
  foreach {gate count} $plan {
    set registers [gated_registers $gate]
    set arrival 0.0
    set capture 1e9
    foreach reg $registers {
      set arrival [expr {$arrival + [get_property [get_pins [sta_pin_name $reg CLK]] arrival_max_rise]}]
      set capture [expr {min($capture, [get_property [get_pins [sta_pin_name $reg D]] slack_max])}]
    }
    puts [format "clock: gate %s now clocks its registers at %.3f ns, setup slack %.3f ns in" \
      [$gate getName] [expr {$arrival / [llength $registers]}] $capture]
  }
}
