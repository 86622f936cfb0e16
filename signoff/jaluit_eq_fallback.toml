include = ["signoff/jaluit_eq.common.toml", "signoff/jaluit_eq.patched.toml"]
name = "jaluit_eq-fallback"
design = "build/jaluit_eq_eco/src/design.json"

# Fallback of release 1.2: the patched sources built again from synthesis, with the released outline, pins and
# slice placement (make final-fallback)
[files]
synth = "build/jaluit_eq_fallback/1_synth.v"
odb = "build/jaluit_eq_fallback/final.odb"
gds = "build/jaluit_eq_fallback/final.gds"

# The released top of release 1.1 is the start. The fallback keeps what chip integration sees of it: pins, their
# order on each edge, and the outline. Placement and the clock tree are not kept, since the top's own cells are
# placed again; the functional ECO that would keep them is signoff/jaluit_eq_eco.toml and is not signed off.
[frozen]
start = "build/jaluit_eq/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "fallback of release 1.2: the top's cells placed again from synthesis, pins and outline as released"
