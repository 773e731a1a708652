# partition_engine_c20: the 20-candidate derivative of the inter CU/PU
# partition decision engine, IHP SG13G2, flat, at 120 MHz. Grid banks are
# 512 words deep and strip stores 256. Sign-off limits of the specification
# for this derivative: one revision, with the base revision's edges and
# budgets, and its own outline.

kind = "block"
kit = "ihp-sg13g2"

# Planned about 42,000 cells at 20 candidates: the first synthesis gave
# 40,398 at 12 and 41,281 at 16, so the same step again.
cells = 84000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Motion-search clock, functional mode
[[timing.clock]]
name = "ms_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ms_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# West streams on the motion-search clock
[[timing.port]]
name = ["sad_*", "cmd_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Decision output (east) and collocated motion (north) on the core clock
[[timing.port]]
name = ["dec_*", "col_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_cycles_per_ctu"
max = 450

# Outline at 53% starting utilization and 1.4:1 by the floorplan rule of
# the 12-candidate block, from the nine SRAMs at 20 candidates (1,115,599
# um2) and about 1.09 mm2 of standard cells with scan flops: near 2510 x
# 1794 um. The window allows for the standard-cell area, which is not yet
# synthesized at 20 candidates.
[[goal]]
figure = "die_area_um2"
min = 4400000
max = 4620000
