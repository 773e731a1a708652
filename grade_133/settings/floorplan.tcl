#------------------------------------------------------------------------------
# floorplan.tcl
# Floorplan settings of the 133 MHz grade, over flow/settings/floorplan.tcl
#------------------------------------------------------------------------------

# The outline of the 120 MHz grade, 2291.5 x 1636.7 um: 427 rows of
# 3.78 um inside the core margins. The grade's own synthesis sets neither
# the outline nor the pins, so that it drops into the same place at the top
# level.
set outline_rows         427
