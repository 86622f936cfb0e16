include = "signoff/jaluit_eq.common.toml"
name = "jaluit_eq-eco"
design = "build/jaluit_eq_eco/src/design.json"

# Release 1.2: the patched sources, their synthesis and the ECO's final database
[files]
synth = "build/jaluit_eq_eco/1_synth.v"
odb = "build/jaluit_eq_eco/final.odb"
gds = "build/jaluit_eq_eco/final.gds"

# The released top of release 1.1 is the start. The clock tree is not kept: new registers join its leaf nets
# and removed ones leave them.
[frozen]
start = "build/jaluit_eq/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "functional ECO of release 1.2 on the released top"

# Reset, store, phase and pilot phase runs of the same testbench, on the copy's cases
[[extra_bench]]
top = "jaluit_eq_tb"
files = ["build/jaluit_eq_eco/src/tb/jaluit_eq_tb.sv"]
plusargs = [
  "+test=reset_short +cases=build/jaluit_eq_eco/src/tests/cases/",
  "+test=reset_random +start=random +verilator+rand+reset+2 +verilator+seed+101 +cases=build/jaluit_eq_eco/src/tests/cases/",
  "+test=reset_random +start=random +verilator+rand+reset+2 +verilator+seed+202 +cases=build/jaluit_eq_eco/src/tests/cases/",
  "+test=store_delays +cases=build/jaluit_eq_eco/src/tests/cases/",
  "+test=frequency_pilot +cases=build/jaluit_eq_eco/src/tests/cases/",
  "+test=pilot_phase +cases=build/jaluit_eq_eco/src/tests/cases/",
]
