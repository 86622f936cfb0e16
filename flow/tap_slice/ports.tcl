# Slice port buffers

# Put a buffer of its own at every input and output port, as the top does. Sign-off found 94 slice ports
# that met logic directly. The clock port is left to the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Buffer what buffer_ports skips, one port at a time. It leaves out an input under case analysis
# (scan_en in the SDC) and every inout port.
set block [ord::get_db_block]
set inserted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name eq "clk" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set pins [$net getITerms]
  set direct [expr {[$bterm getIoType] ne "INPUT" && [llength $pins] > 1}]
  foreach iterm $pins {
    if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue

  # Name each buffer after its port
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports $name] \
      -buffer_name output_$label -net_name output_${label}_net
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -buffer_name input_$label -net_name input_${label}_net
  }
  incr inserted
}
puts "cts: $inserted ports buffered one at a time"
puts "cts: [llength [get_cells -quiet {input* output*}]] port buffers"
