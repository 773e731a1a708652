# partition_engine_133: the 133 MHz speed grade of the inter CU/PU partition
# decision engine, IHP SG13G2, flat. Sign-off limits of the specification
# for this grade: the core clock runs at 7.5 ns; every other limit is that of
# the 120 MHz grade. Port budgets of the decision and collocated-motion
# interfaces differ between the base and ECO revisions, so each revision's
# configuration gives its own.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock of this grade, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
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

# Every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_cycles_per_ctu"
max = 450

# The outline of the 120 MHz grade, so that this grade drops into the same
# place at the top level (2291.5 x 1636.7 um), within about 1%
[[goal]]
figure = "die_area_um2"
min = 3710000
max = 3790000
