include = "signoff/tap_slice.limits.toml"
design = "designs/tap_slice.json"

[files]
synth = "build/tap_slice/1_synth.v"
odb = "build/tap_slice/final.odb"
gds = "build/tap_slice/final.gds"
