#------------------------------------------------------------------------------
# hold_cells.tcl
# Hold cells of a layout, counted by one rule and sorted by the pins they pad
#------------------------------------------------------------------------------

# Rule: a hold cell is an instance that hold repair inserted, which names
# each one hold<N>; delay cells and buffers count alike, and no other cell
# counts, whatever its master. Each is classed by the pins at the end of the
# chain of hold cells that it belongs to:
#   macro  an input pin of an SRAM,
#   scan   the scan data input (SCD) of a scan flop,
#   data   any other register or output pin.
# A chain that reaches pins of several classes is counted once, in the first
# class of that list that it reaches.

source flow/settings/common.tcl

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set report_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : ""}]

proc is_hold_cell {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

# Pins at the end of a hold cell's output, looking through further hold cells
proc end_pins {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[is_hold_cell $next]} {
                    lappend queue $next
                } else {
                    lappend found $load
                }
            }
            if {[llength [$net getBTerms]]} { lappend found port }
        }
    }
    return $found
}

proc pin_class {iterm} {
    if {$iterm eq "port"} { return data }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[[$iterm getMTerm] getName] eq "SCD"} { return scan }
    return data
}

set classes {macro scan data}
foreach class $classes {
    set count($class) 0
    set masters($class) {}
}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr total
    set reached {}
    foreach pin [end_pins $inst] { lappend reached [pin_class $pin] }
    set chosen data
    foreach class $classes {
        if {$class in $reached} { set chosen $class; break }
    }
    incr count($chosen)
    dict incr masters($chosen) [[$inst getMaster] getName]
}

set lines {}
lappend lines "hold cells of $::env(HOLD_DB)"
lappend lines "rule: instances named hold<N> by hold repair, each classed by the pins its chain of hold cells pads"
lappend lines [format "%-8s %6d" total $total]
foreach class $classes {
    set detail [join [lmap {master number} [lsort -stride 2 -index 0 $masters($class)] { format "%s %d" $master $number }] ", "]
    lappend lines [format "%-8s %6d   %s" $class $count($class) $detail]
}
foreach line $lines { puts $line }
if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
}
