#------------------------------------------------------------------------------
# crossings.sdc
# Bounds on the paths between clk and ms_clk
#------------------------------------------------------------------------------

# ---- Register patterns ------------------------------------------------------

# Both stream FIFOs are written on ms_clk and read on clk.
set search_write_pointers  {*_fifo.wr_gray_q*}
set core_pointer_syncs     {*_fifo.g_cross*.u_wr_gray_sync.stage1_q*}
set core_read_pointers     {*_fifo.rd_gray_q*}
set search_pointer_syncs   {*_fifo.g_cross*.u_rd_gray_sync.stage1_q*}
set search_fifo_words      {*_fifo.g_slot*.slot_q*}

# Each domain's synchronized reset is also sent to the other domain.
set core_reset_state       {u_core_reset_sync.stage2_q*}
set search_reset_sync      {u_front_end.u_core_reset_sync.stage1_q*}
set search_reset_state     {u_ms_reset_sync.stage2_q*}
set core_reset_sync        {u_front_end.u_ms_reset_sync.stage1_q*}

set crossing_bound [expr {min($clk_period, $ms_clk_period)}]

# ---- ms_clk to clk ----------------------------------------------------------

# Gray write pointers into the first synchronizer stage of the read side. The
# bound keeps the skew between pointer bits under one period, and hold across
# unrelated clocks has no meaning.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $search_write_pointers] -to [get_cells $core_pointer_syncs]
# No hold between the asynchronous clocks
set_false_path -hold -from [get_cells $search_write_pointers] -to [get_cells $core_pointer_syncs]

# The motion-search reset state into its synchronizer on clk
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $search_reset_state] -to [get_cells $core_reset_sync]
# No hold between the asynchronous clocks
set_false_path -hold -from [get_cells $search_reset_state] -to [get_cells $core_reset_sync]

# FIFO words are read only after their write pointer has passed the
# synchronizer, so they get the same bound as the pointers.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $search_fifo_words] -to [get_clocks clk]
# No hold between the asynchronous clocks
set_false_path -hold -from [get_cells $search_fifo_words] -to [get_clocks clk]

# ---- clk to ms_clk ----------------------------------------------------------

# Gray read pointers into the first synchronizer stage of the write side, with
# the same bound
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $core_read_pointers] -to [get_cells $search_pointer_syncs]
# No hold between the asynchronous clocks
set_false_path -hold -from [get_cells $core_read_pointers] -to [get_cells $search_pointer_syncs]

# The core reset state into its synchronizer on ms_clk
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells $core_reset_state] -to [get_cells $search_reset_sync]
# No hold between the asynchronous clocks
set_false_path -hold -from [get_cells $core_reset_state] -to [get_cells $search_reset_sync]
