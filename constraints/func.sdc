#------------------------------------------------------------------------------
# func.sdc
# Functional mode constraints
#------------------------------------------------------------------------------

set clk_period     8.333
set ms_clk_period  10.0

source constraints/clocks.sdc

# ---- Mode -------------------------------------------------------------------

# Scan held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# Test bypass of the internal resets held off in the functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
