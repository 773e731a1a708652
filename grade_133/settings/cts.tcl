#------------------------------------------------------------------------------
# cts.tcl
# Clock-tree settings of the 133 MHz grade, over flow/settings/cts.tcl
#------------------------------------------------------------------------------

# ---- Macro clock plan -------------------------------------------------------

# Routed, the SRAM clock pins of this grade came out 0.16 to 0.28 ns earlier
# than the tree's placement estimates, against 0.08 ns for the latest
# register. With budgets of 0.40 ns, and 0.48 or 0.44 ns for the merge-cost
# and motion-line SRAMs, the routed skew was 0.62 and 0.67 ns (run record of
# the grade, runs 2 and 3). A budget of 0.36 ns gave 0.52 ns (run 5).
set macro_skew_budget     0.36

# The merge-cost SRAM and the registers that capture its reads hang on one
# tap, so that their clock paths part only below it and the derates of
# on-chip variation apply to less of them. On the trunk's nearest taps the
# SRAM and its capture registers shared only the trunk's first two buffers,
# and sign-off read its reads at -0.011 ns (run record of the grade, run 6).
# Sharing the tap, that SRAM also takes a skew budget of its own, so that its
# own clock buffer hangs earlier than the other SRAMs': at 0.42 ns the routed
# skew stayed at 0.475 ns and its reads went from +0.059 to +0.128 ns
# (runs 8 and 9).
set macro_tap_groups      {u_merge_cost}
set macro_skew_budgets {
    u_merge_cost    0.42
}

# ---- Read-capture registers -------------------------------------------------

# The registers that capture those reads are clocked later, up to the
# domain's latest register less capture_latest_keep, by buffers in front of
# their clock pins.
set capture_delay_macros  {u_merge_cost u_motion_line}
set capture_depth         6
set capture_delay_cell    sg13g2_buf_2
set capture_latest_keep   0.05
set capture_max_buffers   3
# First guess of one buffer's delay; later steps use the delay measured
set capture_step_guess    0.10

# ---- Repair -----------------------------------------------------------------

# Register-to-register paths lost up to 0.15 ns from the repair after the
# tree to extraction: the fan-out of u_pu_compare.large_phase into the
# spare and main u_best registers came out at -0.087 ns with a margin of
# 0.05 ns (run record of the grade, run 5). The repair after the tree aims
# further.
set setup_margin          0.20

# ---- Leaf trees ---------------------------------------------------------------

# At 7.5 ns the builder drove the register clusters with twice as many
# sg13g2_buf_8 as at 8.333 ns, and the clock network drew 13.82 mW, 56.01 mW
# in all (run record of the grade, run 9). The clusters are driven by
# sg13g2_buf_2 and _4 only; with no sg13g2_buf_8 anywhere the ms_clk tree
# came within 0.03 ns of the insertion limit (run 10).
set tree_leaf_buffer      {sg13g2_buf_2 sg13g2_buf_4}
