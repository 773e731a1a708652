#------------------------------------------------------------------------------
# place.tcl
# Placement, repair and scan chain settings
#------------------------------------------------------------------------------

# ---- Placement --------------------------------------------------------------

set place_density        0.60
set place_seed           1

# ---- Scan chains ------------------------------------------------------------

# Clock, number of chains and the index of its first scan_in and scan_out
set scan_chains {
    clk       6   0
    ms_clk    2   6
}
set scan_balance         0.10
set scan_row_height      20.0

# ---- Spare cells ------------------------------------------------------------

# Logic kinds of every cluster and their count; each cluster also holds one
# scan flop for each clock domain with registers within its reach.
set spare_kinds {
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_inv_1     2
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_mux2_1    1
    sg13g2_xor2_1    1
    sg13g2_buf_2     1
}
set spare_flop           sg13g2_sdfrbpq_1
# Reach of the specification and the lattice pitch, which leaves room for the
# moves of legalization and repair
set spare_reach          200.0
set spare_aim            185.0
set spare_margin         10.0
set spare_edge_offset    25.0
set spare_tie_fanout     8
