#------------------------------------------------------------------------------
# route.tcl
# Routing settings of the 133 MHz grade, over flow/settings/route.tcl
#------------------------------------------------------------------------------

# The merge-cost reads limit this grade, and their slack on global routes
# differed from the extracted slack after detailed routing by up to 0.05 ns
# either way (run record of the grade, runs 2 to 6). Detailed routing starts
# from a setup slack of -0.10 ns on global routes.
set route_setup_floor    -0.10

# The ECO revision times its edit on global routes, where the estimates put
# hold into the SRAM inputs up to 0.12 ns below the base's extracted hold
# (u_decision_queue A_DIN[4] at -0.091 ns against +0.033 ns). Repair there
# padded ten unchanged endpoints with 133 hold cells, and one of them, placed
# at the east edge, took a strip-columns read net to 2.7 mm and setup to
# -0.78 ns (run record of the grade, run 11). The ECO repairs hold on global
# routes only below -0.15 ns, and starts detailed routing from there.
set eco_global_hold_floor -0.15
