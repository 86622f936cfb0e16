# Jaluit-EQ top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# Outline at RTL freeze: 2510 x 1274 um from 54% utilization in the slices and 58% in the spine
[[goal]]
figure = "die_area_um2"
max = 3197910

# Power recovery of release 1.3: typical corner, the bench's workload, each slice counted by its own run
[[goal]]
figure = "power_mw"
max = 212.0
