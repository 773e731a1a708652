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
set tree_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ---- Tap balance ------------------------------------------------------------

# The first guess of one pad buffer's delay is high, so that the first round
# never overshoots. Later rounds use the delay measured.
set pad_cell             sg13g2_buf_4
set pad_step_guess       0.20
set pad_rounds           4

# ---- Repair -----------------------------------------------------------------

set setup_margin         0.05
set hold_margin          0.10
