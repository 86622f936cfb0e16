# Synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs $::env(MACRO_LIBS)

# Read the cell, SRAM and hardened block views as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs

# Read the RTL
read_slang -D SYNTHESIS --keep-hierarchy --top $design {*}$::env(RTL_FILES)
setattr -unset init

# Put the Liberty cell of each hardened block in place of its RTL, which slang names apart for every instance
foreach name $::env(BLACKBOXES) {
  chtype -set $name t:${name}\$*
}
hierarchy -check -top $design

# Map each unit on its own, with Booth multipliers, adder trees and parallel-prefix carries.
# Units are flattened after mapping, so that every cell keeps its unit's name for reports.
synth -top $design -booth -arith_tree -run :fine
synth -top $design -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:
opt -purge

# The level's own steps ahead of flop mapping, where it has any
if {[file exists $::env(FLOW_DIR)/$design/synth.tcl]} {
  source $::env(FLOW_DIR)/$design/synth.tcl
}

# Map flops, leaving clock gates and scan flops to the later stages
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the clock period
set sdc [open $::env(FUNC_SDC)]
regexp {set period ([0-9.]+)} [read $sdc] -> period
close $sdc
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use_args \
  -constr $out/abc.constr -D [expr {round($period * 1000)}]

# Flatten with slash-separated names, keeping the hardened blocks and macros as cells
scratchpad -set flatten.separator /
flatten
opt_clean -purge

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Report and write the netlist
tee -o $out/reports/synth_check.txt check -assert -mapped
set stat_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_yosys.v
