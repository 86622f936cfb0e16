# Netlist import
source $::env(FLOW_DIR)/common.tcl

# Read the physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_views

# Link the synthesized netlist
read_verilog $out/1_yosys.v
link_design $design
read_sdc $::env(FUNC_SDC)

# Remove the buffers that ABC inserted, so that repair sizes the nets from placement
remove_buffers
report_design_area

write_db $out/1_synth.odb
write_verilog $out/1_synth.v
