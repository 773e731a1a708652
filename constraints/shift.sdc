#------------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
#------------------------------------------------------------------------------

set clk_period     40.0
set ms_clk_period  40.0

source constraints/clocks.sdc

# ---- Mode -------------------------------------------------------------------

# Every scan flop takes its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]
# Internal resets held inactive so that the chains shift
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
