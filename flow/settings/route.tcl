#------------------------------------------------------------------------------
# route.tcl
# Global route, antenna, detailed route and fill settings
#------------------------------------------------------------------------------

# ---- Global route -----------------------------------------------------------

# Capacity held back from the global router by layer. Crowding Metal2 slows
# the detailed router most, so it keeps the most in hand.
set layer_adjustment {
    Metal2      0.65
    Metal3      0.50
    Metal4      0.15
    Metal5      0.15
}
set clock_layers         Metal3-Metal5

# Detailed routing starts only when the global routes meet timing within
# these slacks.
set route_setup_floor    -0.05
set route_hold_floor     -0.02

# ---- Hold on extracted wires ------------------------------------------------

# After detailed routing, hold is repaired on extracted parasitics while the
# worst hold slack is under the floor, to the margin, in at most so many
# rounds of repair and incremental routing, each followed by an extraction.
set eco_hold_floor       0.02
set eco_hold_margin      0.02
set eco_hold_rounds      2

# ---- Antennas ---------------------------------------------------------------

set antenna_cell         sg13g2_antennanp
set antenna_margin       10

# ---- Fill -------------------------------------------------------------------

# Plain fillers only, because the kit's decap cells break rule M1.b.
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
