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
