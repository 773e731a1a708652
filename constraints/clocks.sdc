#------------------------------------------------------------------------------
# clocks.sdc
# Clocks, uncertainty and derates of both modes
#------------------------------------------------------------------------------

# ---- Core clock -------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---- Motion-search clock ----------------------------------------------------

create_clock -name ms_clk -period $ms_clk_period [get_ports ms_clk]
set_clock_uncertainty -setup 0.30 [get_clocks ms_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ms_clk]

# ---- On-chip variation ------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
