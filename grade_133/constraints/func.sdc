#------------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of the 133 MHz grade
#------------------------------------------------------------------------------

# The core clock runs at 7.5 ns; the motion-search clock, the port budgets
# as shares of each period, the uncertainties and the derates are those of
# the 120 MHz grade.
set clk_period     7.5
set ms_clk_period  10.0

source constraints/clocks.sdc

# ---- Mode -------------------------------------------------------------------

# Scan held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# Test bypass of the internal resets held off in the functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
