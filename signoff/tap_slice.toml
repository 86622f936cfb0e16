include = "signoff/tap_slice.limits.toml"
design = "designs/tap_slice.json"

[files]
synth = "build/tap_slice/1_synth.v"
odb = "build/tap_slice/final.odb"
gds = "build/tap_slice/final.gds"

# Scan flops and chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps every flop for a scan flop and stitches the chains by placement after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/tap_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tap_slice.shift.sdc"]


[[timing.port]]
name = "chain_*_i"
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "chain_*_o"
output_ns = [0.0, 3.7]
load_ff = 60

[[timing.port]]
name = "psum_*"
output_ns = [0.0, 5.0]
load_ff = 30

[[timing.port]]
name = "err_*"
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "slice_index*"
input_ns = [0.0, 0.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 30

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 30

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

# Release 1.2's die, rows and pins, written from its database by scripts/release_def.tcl. The top places the
# four instances by them.
[frozen]
start = "signoff/release_1.2/tap_slice.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top and its four instances hold release 1.2's slice pins, their order and the outline"
