kind = "block"
kit = "ihp-sg13g2"

# ECO 1 on release 1.1: the same limits as the block
# ceiling at twice the planned 32,000 placed cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# core clock, 120 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# configuration clock, 40 MHz, asynchronous to the core clock
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.75, 0.75]

# scan shift, 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# carrier LLR ports
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 3.75]

# decoder port: data, flags and valid out, ready in
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# ACM side-band
[[timing.port]]
name = "acm_*"
modes = ["func"]
input_ns = [0.0, 4.5]

# register port, on the configuration clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# full-load throughput: one codeword every 384 core cycles
[[goal]]
figure = "bench_codeword_cycles"
max = 384

# outline: 3:2 core at 56% utilization of the frozen design's cells and macros
# (1,033,348 um2), with a die margin of about 10 um on each side
[[goal]]
figure = "die_area_um2"
max = 1906000
