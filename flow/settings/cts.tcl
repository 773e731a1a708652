#------------------------------------------------------------------------------
# cts.tcl
# Clock trunk, leaf tree and post-tree repair settings
#------------------------------------------------------------------------------

# ---- Trunk of clk -----------------------------------------------------------

# The trunk is an H-tree over the die that splits in four at each level, so
# it has 4^levels taps. It is fed from the clk pin in the middle of the south
# edge.
set trunk_levels         2
set trunk_cell           sg13g2_buf_16
set trunk_segment        1000.0
set trunk_clearance      12.0

# ---- Leaf trees -------------------------------------------------------------

# Liberty allows a fanout of 8, and that binds the tree too.
set cluster_size         8
set tree_max_skew        0.30
# Without sg13g2_buf_16 and with a slew aim of 0.20 ns at the register clock
# pins (the builder aims at about 4/5 of it, 154 ps), the clock network
# drew 10.2 mW at the workload against 15.0 mW for the libraries' aim and
# every size; sign-off's limit is 150 ps at the typical corner. 0 leaves the
# libraries' aim.
set tree_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_max_slew        0.20
# Cells that drive the register clusters and the levels above them; empty
# leaves the choice to the builder
set tree_leaf_buffer     ""
set tree_inner_buffer    ""
# Build the trees behind the clock gates in a call of their own, ahead of
# the tap trees (1), or all trees in one call (0), which left hold 1.4 ns
# short on global routes
set tree_gated_first     1

# ---- Tap balance ------------------------------------------------------------

# The first guess of one pad buffer's delay is high, so that the first round
# never overshoots. Later rounds use the delay measured.
set pad_cell             sg13g2_buf_4
set pad_step_guess       0.20
set pad_rounds           4

# ---- Repair -----------------------------------------------------------------

set setup_margin         0.05
# Hold margins of the repairs after the tree (placement estimates) and on
# global routes; empty leaves hold to the repair on extracted wires after
# detailed routing (route settings), since the estimates put the arrivals
# of the gated branches and the SRAMs far enough off that the earlier
# repairs padded paths that met: 1,644 hold cells with 0.10 at both against
# 1,114 with neither.
set cts_hold_margin      ""
set route_hold_margin    ""

# ---- Macro clock plan -------------------------------------------------------

# Cell that drives an SRAM's clock pins
set macro_clock_cell        sg13g2_buf_8
# Earliest arrival at an SRAM: the domain's latest register at the slow
# corner, on placement estimates, less this budget. Routed, the spread of
# every clk sink grew by 0.08 to 0.22 ns over the budget (0.43 gave 0.615 ns
# against the 0.6 ns limit), so 0.40 is kept.
set macro_skew_budget       0.40
# Slack that an earlier SRAM clock must leave on the setup paths into the
# SRAM and on the hold paths out of it
set macro_input_setup_keep  1.00
set macro_output_hold_keep  0.50
# Nets of the tree that an SRAM may hang on: within this way of its clock
# pins, the nearest guesses tried in turn; the guess adds this delay for
# every 100 um of wire
set macro_search_radius     500.0
set macro_candidates        4
set macro_wire_delay        0.02

# ---- Scan chains after the tree ---------------------------------------------

# Row height of the serpentine over the leaves
set restitch_row_height     40.0
