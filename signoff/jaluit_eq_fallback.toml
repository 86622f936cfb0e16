include = ["signoff/jaluit_eq.common.toml", "signoff/jaluit_eq.patched.toml"]
name = "jaluit_eq-fallback"
design = "build/jaluit_eq_eco/src/design.json"

# Fallback of release 1.2: the patched sources built again from synthesis, with the released outline, pins and
# slice placement (make final-fallback)
[files]
synth = "build/jaluit_eq_fallback/1_synth.v"
odb = "build/jaluit_eq_fallback/final.odb"
gds = "build/jaluit_eq_fallback/final.gds"
