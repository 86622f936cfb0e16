# Jaluit-EQ top level
include = "signoff/jaluit_eq.limits.toml"
design = "design.json"

[files]
synth = "build/jaluit_eq/1_synth.v"
odb = "build/jaluit_eq/final.odb"
gds = "build/jaluit_eq/final.gds"

# Release 1.2's die, rows and pins, written from its database by scripts/release_def.tcl. Chip integration
# places the block by them.
[frozen]
start = "signoff/release_1.2/jaluit_eq.def"
keep = ["pins", "pin_order", "outline"]
reason = "chip integration holds release 1.2's pins, their order on each edge, and the outline"

# Reset, store and phase runs of the same testbench
[[extra_bench]]
top = "jaluit_eq_tb"
files = ["tb/jaluit_eq_tb.sv"]
plusargs = [
  "+test=reset_short",
  "+test=reset_random +start=random +verilator+rand+reset+2 +verilator+seed+101",
  "+test=reset_random +start=random +verilator+rand+reset+2 +verilator+seed+202",
  "+test=store_delays",
  "+test=frequency_pilot",
  "+test=pilot_phase",
]
# Scan flops and chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps every flop for a scan flop and stitches the chains by placement after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/jaluit_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jaluit_eq.shift.sdc"]

[[macro]]
name = "tap_slice"
lef = "build/tap_slice/tap_slice.lef"
gds = "build/tap_slice/final.gds"
lib = { slow = "build/tap_slice/tap_slice_slow.lib", typical = "build/tap_slice/tap_slice_typ.lib", fast = "build/tap_slice/tap_slice_fast.lib" }

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 20

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20
