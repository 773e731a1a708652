#------------------------------------------------------------------------------
# extract.tcl
# Extraction of the routed layout into each corner's parasitics
#------------------------------------------------------------------------------

# The kit's extraction rules are nominal. The slow and fast parasitics scale
# every capacitance by the spread of the kit's other rule sets (+12 % and
# -12 %), as sign-off does. Each corner's SPEF is written to the folder and
# read back into the session for its corner.
proc extract_corners {folder corners} {
    global rcx_rules
    set scales {slow 1.12 typical 1.00 fast 0.88}
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $folder/nominal.spef
    set channel [open $folder/nominal.spef]
    set nominal [read $channel]
    close $channel
    if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $nominal line unit_value unit_name]} {
        error "the extracted SPEF has no *C_UNIT line"
    }
    foreach corner $corners {
        set spef $folder/partition_engine_$corner.spef
        set channel [open $spef w]
        puts -nonewline $channel [string map [list $line \
            "*C_UNIT [expr {$unit_value * [dict get $scales $corner]}] $unit_name"] $nominal]
        close $channel
        read_spef -corner $corner $spef
    }
    file delete $folder/nominal.spef
}
