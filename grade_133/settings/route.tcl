#------------------------------------------------------------------------------
# route.tcl
# Routing settings of the 133 MHz grade, over flow/settings/route.tcl
#------------------------------------------------------------------------------

# The merge-cost reads limit this grade, and their slack on global routes
# differed from the extracted slack after detailed routing by up to 0.05 ns
# either way (run record of the grade, runs 2 to 6). Detailed routing starts
# from a setup slack of -0.10 ns on global routes.
set route_setup_floor    -0.10
