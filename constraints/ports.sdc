#------------------------------------------------------------------------------
# ports.sdc
# Port environment and budgets by interface
#------------------------------------------------------------------------------

set west_budget        0.45
set scan_budget        0.40

# The ECO revision sets its own decision and collocated budgets before it
# sources the mode's file, so these are defaults of the base revision.
if {![info exists decision_budget]}   { set decision_budget    0.40 }
if {![info exists collocated_budget]} { set collocated_budget  0.40 }

# ---- Environment ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside    [at_mean_arrival clk]
set search_outside  [at_mean_arrival ms_clk]

# ---- SAD and command streams on ms_clk --------------------------------------

set west_inputs   [get_ports {sad_valid sad_data[*] cmd_valid cmd_data[*]}]
set west_outputs  [get_ports {sad_ready cmd_ready}]

set_input_delay   {*}$search_outside -max [expr {$west_budget * $ms_clk_period}] $west_inputs
set_input_delay   {*}$search_outside -min 0.0 $west_inputs
set_output_delay  {*}$search_outside -max [expr {$west_budget * $ms_clk_period}] $west_outputs
set_output_delay  {*}$search_outside -min 0.0 $west_outputs

# ---- Decision stream on clk -------------------------------------------------

set decision_inputs   [get_ports dec_ready]
set decision_outputs  [get_ports {dec_valid dec_data[*]}]

set_input_delay   {*}$core_outside -max [expr {$decision_budget * $clk_period}] $decision_inputs
set_input_delay   {*}$core_outside -min 0.0 $decision_inputs
set_output_delay  {*}$core_outside -max [expr {$decision_budget * $clk_period}] $decision_outputs
set_output_delay  {*}$core_outside -min 0.0 $decision_outputs

# ---- Collocated motion on clk -----------------------------------------------

set collocated_inputs   [get_ports {col_valid col_data[*]}]
set collocated_outputs  [get_ports col_ready]

set_input_delay   {*}$core_outside -max [expr {$collocated_budget * $clk_period}] $collocated_inputs
set_input_delay   {*}$core_outside -min 0.0 $collocated_inputs
set_output_delay  {*}$core_outside -max [expr {$collocated_budget * $clk_period}] $collocated_outputs
set_output_delay  {*}$core_outside -min 0.0 $collocated_outputs

# ---- Scan chains ------------------------------------------------------------

# Chains 0 to 5 shift on clk and chains 6 and 7 on ms_clk.
set core_scan_inputs     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set search_scan_inputs   [get_ports {scan_in[6] scan_in[7]}]
set search_scan_outputs  [get_ports {scan_out[6] scan_out[7]}]

set_input_delay   {*}$core_outside -max [expr {$scan_budget * $clk_period}] $core_scan_inputs
set_input_delay   {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay  {*}$core_outside -max [expr {$scan_budget * $clk_period}] $core_scan_outputs
set_output_delay  {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay   {*}$search_outside -max [expr {$scan_budget * $ms_clk_period}] $search_scan_inputs
set_input_delay   {*}$search_outside -min 0.0 $search_scan_inputs
set_output_delay  {*}$search_outside -max [expr {$scan_budget * $ms_clk_period}] $search_scan_outputs
set_output_delay  {*}$search_outside -min 0.0 $search_scan_outputs

# ---- Resets -----------------------------------------------------------------

# Both resets are asserted asynchronously and released through a reset
# synchronizer, so the port paths get a bound of one period instead of a
# budget, and no removal check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Assertion of rst_n has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# Same bound for the motion-search reset
set_max_delay $ms_clk_period -ignore_clock_latency -from [get_ports ms_rst_n]
# Assertion of ms_rst_n has no hold requirement
set_false_path -hold -from [get_ports ms_rst_n]
