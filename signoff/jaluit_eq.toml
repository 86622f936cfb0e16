include = "signoff/jaluit_eq.limits.toml"
design = "design.json"

[files]
synth = "build/jaluit_eq/1_synth.v"
odb = "build/jaluit_eq/final.odb"
gds = "build/jaluit_eq/final.gds"
