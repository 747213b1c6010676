kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static ir
[power.macro_mw]
fakeram_256x128 = 1.5
fakeregfile_128x64 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.901
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west, abutting the front end
[[timing.port]]
name = ["pos_*", "prim_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

# east, rasterizer and binner
[[timing.port]]
name = ["plane_*", "tri_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.495]

# north
[[timing.port]]
name = ["scan_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# drivers and loads, every mode
[[timing.port]]
name = ["plane_*", "tri_*"]
load_ff = 8.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput of the busiest lane
[[goal]]
figure = "bench_lane_cycles_per_triangle_view"
max = 4.0

# outline of the two-lane block at 62% starting utilization (core 274.91 x 177.12 um, die 279.23 x 181.44 um)
[[goal]]
figure = "die_area_um2"
max = 50700

# standard-cell power of the workload, recorded for the power revision
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
