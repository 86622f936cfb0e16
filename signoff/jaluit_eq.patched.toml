# Extra bench runs of the patched sources of release 1.2, on the copy's cases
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
