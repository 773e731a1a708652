#------------------------------------------------------------------------------
# cts_hook.tcl
# Options of laypnr's own for clock_tree_synthesis, sourced by flow/cts.tcl
#------------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and may pick inverters unless -no_inverters bars them. OpenROAD's
# builder has neither option, so the flow asks this hook for them.
proc tool_tree_options {max_skew} {
    list -max_skew $max_skew -no_inverters
}
