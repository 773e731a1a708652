#------------------------------------------------------------------------------
# views.tcl
# Base view scripts run on the ECO database
#------------------------------------------------------------------------------

# The base scripts read constraints/MODE.sdc, which holds the base budgets.
# Each read is sent to the ECO revision's file of the same mode instead.
rename read_sdc read_base_sdc
proc read_sdc {args} {
    set path [lindex $args end]
    read_base_sdc {*}[lrange $args 0 end-1] eco/[file tail $path]
}

source $::env(ECO_VIEW_SCRIPT)
