#------------------------------------------------------------------------------
# query.tcl
# Lookups of macros and shapes used by every stage
#------------------------------------------------------------------------------

proc macro_instance {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro instance named $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc bbox_um {inst} {
    set box [$inst getBBox]
    list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

proc master_size_um {inst} {
    set master [$inst getMaster]
    list [to_um [$master getWidth]] [to_um [$master getHeight]]
}

# Scan flops by clock, as a dict of instance name to clock name. A flop that
# no chain clock reaches, or that two reach, is an error.
proc scan_domains {clocks scan_masters} {
    set domain_of {}
    foreach clock $clocks {
        foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
            set inst [sta::sta_to_db_inst $cell]
            set name [$inst getName]
            if {[[$inst getMaster] getName] ni $scan_masters} continue
            if {[dict exists $domain_of $name]} {
                error "scan flop $name is clocked by both [dict get $domain_of $name] and $clock"
            }
            dict set domain_of $name $clock
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domain_of [$inst getName]]} {
            error "scan flop [$inst getName] has no clock of the scan chains"
        }
    }
    return $domain_of
}

# The cell that drives a net, looking back through buffers and inverters
# (any cell with one signal input and one output), or "port" for an input port.
proc source_cell {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return port }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set inputs {}
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
            if {[$iterm isOutputSignal]} { incr outputs }
        }
        if {[llength $inputs] != 1 || $outputs != 1} { return $driver }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Scan flops that reach a net through at most a few levels of logic
proc source_flops {net domain_of levels} {
    set found {}
    set nets [list $net]
    for {set level 0} {$level <= $levels && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[dict exists $domain_of [$driver getName]]} {
                    lappend found [$driver getName]
                } elseif {![[$driver getMaster] isBlock]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} { lappend next [$input getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

# Flops that take data from the other domain through a little logic at most,
# and reset synchronizer stages, whose D is tied and whose reset comes from a
# port. This holds every first synchronizer stage, and also the FIFO read
# registers.
proc crossing_flops {domain_of} {
    set block [ord::get_db_block]
    set found {}
    dict for {name clock} $domain_of {
        set flop [$block findInst $name]
        set data [[$flop findITerm D] getNet]
        foreach source [source_flops $data $domain_of 3] {
            if {[dict get $domain_of $source] ne $clock} {
                lappend found $name
                break
            }
        }
        set driver [source_cell $data]
        if {$driver ni {"" port} && [string match sg13g2_tie* [[$driver getMaster] getName]]
            && [source_cell [[$flop findITerm RESET_B] getNet]] eq "port"} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

# Register and macro clock pins behind a clock net, through buffers and clock
# gates, as timing pins
proc clock_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {$master eq "sg13g2_slgcp_1"} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } else {
                    lappend found [sta::db_to_sta_pin $iterm]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Arrival of a clock's rising edge at a clock pin in one scene, midway
# between its early and late times, or "" where that clock does not reach it
proc clock_arrival {pin scene {clock {\S+}}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}
