#------------------------------------------------------------------------------
# macro_clock_fault.sdc
# Functional constraints at a 3 ns core period, which no SRAM read meets;
# the SRAM clock report must fail on them
#------------------------------------------------------------------------------

set clk_period     3.0
set ms_clk_period  10.0

source constraints/clocks.sdc

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
