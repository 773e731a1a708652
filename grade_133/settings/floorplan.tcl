#------------------------------------------------------------------------------
# floorplan.tcl
# Floorplan settings of the 133 MHz grade, over flow/settings/floorplan.tcl
#------------------------------------------------------------------------------

# The outline of the 120 MHz grade, 2291.5 x 1636.7 um: 427 rows of
# 3.78 um inside the core margins. The grade's own synthesis sets neither
# the outline nor the pins, so that it drops into the same place at the top
# level.
set outline_rows         427

# The ECO revision's collocated pins sit where the 120 MHz grade's ECO puts
# them, centred on that layout's collocated registers, so that both grades'
# ECO revisions have the same pins.
set collocated_pin_centre 1418.5
