kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [-0.35, 2.98]
output_ns = [-0.35, 2.98]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [-0.35, 2.98]
output_ns = [-0.35, 2.98]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 4.26]
output_ns = [0.0, 4.26]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_point"
max = 8.0

# outline fixed at RTL freeze: die 1561.44 x 2029.86 um, 1.3 tall to 1 wide at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 3170000
