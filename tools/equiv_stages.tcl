#------------------------------------------------------------------------------
# equiv_stages.tcl
# Synthesis again, keeping the stages that guide eqcheck
#------------------------------------------------------------------------------

# synthesize takes -stages here and synth.tcl is otherwise run unchanged. The
# stages do not change the netlist, and the recipe compares it byte for byte
# with the flow's before the stages are used.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::env(STAGES_DIR) {*}$args
}

source tools/synth.tcl
