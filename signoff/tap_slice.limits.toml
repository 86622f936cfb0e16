# Tap slice partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Outline at RTL freeze: 1240 x 480 um from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 595210

# Power recovery of release 1.3: typical corner, the bench's workload
[[goal]]
figure = "power_mw"
max = 40.0
