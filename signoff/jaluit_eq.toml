include = "signoff/jaluit_eq.common.toml"
design = "design.json"

[files]
synth = "build/jaluit_eq/1_synth.v"
odb = "build/jaluit_eq/final.odb"
gds = "build/jaluit_eq/final.gds"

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
]
