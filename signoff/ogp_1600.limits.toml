# Alpamayo-OGP, 1.6 GHz speed grade: the specification's limits for the one
# level, ogp, at twice the command clock of LPDDR5-6400

kind = "block"
kit = "asap7"

# planned size, as a ceiling: twice the estimate of 87,000 instances
cells = 174000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop counts these macro powers: the 1.375 GHz grade's 4 mW and
# 2 mW scaled by 1.6 / 1.375 and rounded up
[power.macro_mw]
fakeram_256x64 = 4.66
fakeram7_128x64 = 2.33

# Core clock, 1.6 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.025]

# Fabric clock, 500 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Drivers and loads, in every mode
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["node_*", "ctx_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Abutting geometry coder, the same delay as at 1.375 GHz
[[timing.port]]
name = ["node_*", "ctx_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

# Frame reader, farther away, the same delay as at 1.375 GHz
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# AHB-Lite, on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan and other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

# Every port in scan shift: 30% of the shift period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Lookup lanes, the sizing parameter: planned 6, accepted 3 to 7
[[goal]]
figure = "bench_lanes"
min = 3
max = 7

# Sustained rate: two thirds of the lane count in nodes per cycle
[[goal]]
figure = "lookup_rate_margin"
value = "bench_nodes_per_cycle - bench_lanes * 2.0 / 3.0"
min = 0.0

# Node in to contexts out without bank conflicts
[[goal]]
figure = "bench_latency_cycles"
max = 10

# The same for the first beat of a node tile whose set was built before it
[[goal]]
figure = "bench_first_latency_cycles"
max = 10

# The sustained rate across node tiles of 512 nodes, the largest that the
# node budget allows, with random keys and short point tiles
[[goal]]
figure = "tile_rate_margin"
value = "bench_tile_nodes_per_cycle - bench_lanes * 2.0 / 3.0"
min = 0.0

# Motion compensation: one point per three cycles
[[goal]]
figure = "bench_pt_cycles_per_point"
max = 3.0

# The 1.375 GHz grade's outline, which this grade keeps
[[goal]]
figure = "die_area_um2"
max = 37300
