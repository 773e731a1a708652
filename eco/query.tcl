#------------------------------------------------------------------------------
# query.tcl
# Lookups of clock-tree cells, flops and port registers
#------------------------------------------------------------------------------

# Cells of the clock tree behind the given clock ports, as a dict of instance
# name to master: every cell with an output on the clock network, buffers and
# clock gates alike. Needs the constraints, since the clocks come from them.
proc clock_tree_cells {ports} {
    set block [ord::get_db_block]
    set found {}
    set nets [lmap port $ports { [$block findBTerm $port] getNet }]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $found [$inst getName]]} continue
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    if {[sta::is_clock [sta::db_to_sta_pin $output]]} {
                        dict set found [$inst getName] [[$inst getMaster] getName]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Standard-cell registers that are not part of the clock tree
proc flop_cells {tree_cells} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[dict exists $tree_cells [$inst getName]]} continue
        lappend found [$inst getName]
    }
    return $found
}

# Registers that a port feeds or that drive it, looking through cells with
# one input and one output (port buffers and delay cells)
proc port_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$inward != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend found $inst
                    continue
                }
                set inputs [lsearch -all -inline [lmap pin [$inst getITerms] { $pin isInputSignal }] 1]
                set outputs [lsearch -all -inline [lmap pin [$inst getITerms] { $pin isOutputSignal }] 1]
                if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
                foreach pin [$inst getITerms] {
                    if {($inward && [$pin isOutputSignal]) || (!$inward && [$pin isInputSignal])} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets [lsearch -all -inline -not $next NULL]
    }
    return [lsort -unique $found]
}
