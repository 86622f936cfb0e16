# Top port buffers

# Put a buffer of its own at every input and output port, so that no port meets logic directly; the first full
# sign-off run found 84 outputs driven straight from their registers. The clock port is left to the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
puts "cts: [llength [get_cells -quiet {input* output*}]] port buffers"
