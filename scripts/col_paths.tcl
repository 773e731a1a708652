#------------------------------------------------------------------------------
# col_paths.tcl
# Collocated port paths: registers, wires, slack, fan-out
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/query.tcl
source eco/query.tcl

set report_file $::env(COL_REPORT)
set title       $::env(COL_TITLE)
foreach file [list $::env(COL_DB) $::env(COL_SDC) $::env(COL_SPEF_SLOW) $::env(COL_SPEF_FAST)] {
    if {![file exists $file]} { error "missing input $file" }
}

# ---- Design -----------------------------------------------------------------

source flow/corners.tcl
read_db $::env(COL_DB)
read_spef -corner slow $::env(COL_SPEF_SLOW)
read_spef -corner fast $::env(COL_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(COL_SDC)

set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [to_um [$die dx]]
set die_height  [to_um [$die dy]]

# ---- Queries ----------------------------------------------------------------

proc centre_um {box} {
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc one_in_one_out {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Nets and cells from a port to its register, through port buffers and delay
# cells. A branch or a dead end on the way is an error.
proc port_path {bterm} {
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set net [$bterm getNet]
    set nets {}
    set cells {}
    while {1} {
        lappend nets $net
        set next {}
        foreach iterm [$net getITerms] {
            if {$inward == [$iterm isInputSignal]} { lappend next $iterm }
        }
        if {[llength $next] != 1} {
            error "[$bterm getName]: [llength $next] cells on net [$net getName], expected one"
        }
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            return [list $nets $cells $inst $iterm]
        }
        if {![one_in_one_out $inst]} {
            error "[$bterm getName]: [$inst getName] on the way is neither a buffer nor a register"
        }
        lappend cells $inst
        foreach pin [$inst getITerms] {
            if {($inward && [$pin isOutputSignal]) || (!$inward && [$pin isInputSignal])} { set net [$pin getNet] }
        }
    }
}

proc routed_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "net [$net getName] has no routed wire" }
    to_um [$wire getLength]
}

proc path_slack {side scene args} {
    set paths [find_timing_paths {*}$args -path_delay $side -scenes $scene]
    if {[llength $paths] == 0} { error "no $side path at $scene for $args" }
    get_property [lindex $paths 0] slack
}

# Registers and macros that the data outputs of the given cells reach through
# logic, with the logic cells on the way. Clock gates count as endpoints. A
# register or clock gate counts only where it is met at a data pin, so that
# the scan chains are not followed.
set data_pins {D GATE}

proc fanout_stage {insts} {
    global data_pins
    set seen {}
    foreach inst $insts { dict set seen [$inst getName] 1 }
    set ends {}
    set logic {}
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} {
                    if {$pin ni $data_pins} continue
                }
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {[$master isBlock] || [$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} {
                    lappend ends $inst
                    continue
                }
                lappend logic $inst
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
                }
            }
        }
        set nets $next
    }
    list $ends $logic
}

# Registers whose outputs reach the given pin through logic
proc fanin_registers {iterm} {
    set found {}
    set seen {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal]} continue
                set inst [$pin getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    lappend found $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Count, extent and centre of a group of cells
proc extent {insts} {
    if {[llength $insts] == 0} { return "none" }
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [centre_um [$inst getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    format "%4d  x %7.1f-%7.1f  y %7.1f-%7.1f  centre (%6.1f, %6.1f)" [llength $insts] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Cells grouped by name with bit indices folded, each with its extent
proc group_lines {insts} {
    set groups {}
    foreach inst $insts {
        set name [regsub {\$.*$} [$inst getName] {}]
        dict lappend groups [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}] $inst
    }
    set lines {}
    foreach pattern [lsort [dict keys $groups]] {
        lappend lines [format "      %-48s %s" $pattern [extent [dict get $groups $pattern]]]
    }
    return $lines
}

# ---- Ports ------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
    if {[string match col_* [$bterm getName]]} { lappend ports [$bterm getName] }
}
set ports [lsort -dictionary $ports]

set rows {}
set inputs {}
set output ""
set unregistered {}
set path_cells {}
foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]

    # Input bits that the design ignores end on no register.
    if {[$bterm getIoType] eq "INPUT" && [llength [port_registers $bterm]] == 0} {
        lappend unregistered $port
        continue
    }
    lassign [port_path $bterm] nets cells register iterm
    lappend path_cells {*}$cells
    if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs $register
        set setup_slow [path_slack max slow -from [get_ports $port]]
        set setup_fast [path_slack max fast -from [get_ports $port]]
        set hold_slow  [path_slack min slow -from [get_ports $port]]
        set hold_fast  [path_slack min fast -from [get_ports $port]]
    } else {
        set output $register
        set setup_slow [path_slack max slow -to [get_ports $port]]
        set setup_fast [path_slack max fast -to [get_ports $port]]
        set hold_slow  [path_slack min slow -to [get_ports $port]]
        set hold_fast  [path_slack min fast -to [get_ports $port]]
    }
    set wire 0.0
    foreach path_net $nets { set wire [expr {$wire + [routed_um $path_net]}] }
    lassign [centre_um [$bterm getBBox]] port_x port_y
    lassign [centre_um [$iterm getBBox]] pin_x pin_y
    set manhattan [expr {abs($port_x - $pin_x) + abs($port_y - $pin_y)}]
    lappend rows [list $port [$register getName] [llength $cells] $wire $manhattan \
        $setup_slow $setup_fast $hold_slow $hold_fast]
}
if {[llength $inputs] == 0 || $output eq ""} { error "no collocated registers found" }

# ---- Report -----------------------------------------------------------------

set channel [open $report_file w]
puts $channel "Collocated port paths, $title"
puts $channel ""

puts $channel "Registers (cell centres, um)"
puts $channel "  input registers  [extent $inputs]"
puts $channel "  col_ready        [extent [list $output]]"
set lowest [tcl::mathfunc::min {*}[lmap inst [concat $inputs [list $output]] { lindex [centre_um [$inst getBBox]] 1 }]]
set westmost [tcl::mathfunc::min {*}[lmap inst [concat $inputs [list $output]] { lindex [centre_um [$inst getBBox]] 0 }]]
puts $channel [format "  farthest from the north edge %.1f um, from the east edge %.1f um" \
    [expr {$die_height - $lowest}] [expr {$die_width - $westmost}]]
puts $channel "  cells on the paths [extent $path_cells]"
puts $channel "  ports without a register: [join $unregistered { }]"
puts $channel ""

puts $channel "Paths (wire: routed length of the nets from port to register pin; slack in ns)"
puts $channel [format "  %-13s %-44s %5s %8s %9s %8s %8s %8s %8s" port register cells wire manhattan \
    setup_slow setup_fast hold_slow hold_fast]
set worst {}
foreach row $rows {
    lassign $row port register cells wire manhattan setup_slow setup_fast hold_slow hold_fast
    puts $channel [format "  %-13s %-44s %5d %8.1f %9.1f %8.3f %8.3f %8.3f %8.3f" $port $register $cells $wire \
        $manhattan $setup_slow $setup_fast $hold_slow $hold_fast]
    set group [expr {$port eq "col_ready" ? "col_ready" : "inputs"}]
    foreach {column value} [list wire $wire manhattan $manhattan setup_slow $setup_slow setup_fast $setup_fast \
        hold_slow $hold_slow hold_fast $hold_fast] {
        set low  [expr {$column in {wire manhattan} ? -$value : $value}]
        if {![dict exists $worst $group $column] || $low < [dict get $worst $group $column]} {
            dict set worst $group $column $low
        }
    }
}
puts $channel ""
puts $channel "Summary (longest wire and distance, least slack)"
puts $channel [format "  %-10s %8s %9s %10s %10s %10s %10s" group wire manhattan setup_slow setup_fast hold_slow hold_fast]
foreach group {inputs col_ready} {
    puts $channel [format "  %-10s %8.1f %9.1f %10.3f %10.3f %10.3f %10.3f" $group \
        [expr {-[dict get $worst $group wire]}] [expr {-[dict get $worst $group manhattan]}] \
        {*}[lmap column {setup_slow setup_fast hold_slow hold_fast} { dict get $worst $group $column }]]
}
puts $channel ""

# ---- Fan-out ----------------------------------------------------------------

puts $channel "Fan-out of the input registers by register stage, scan connections aside (cell centres, um)"
set stage $inputs
for {set level 1} {$level <= 2} {incr level} {
    lassign [fanout_stage $stage] ends logic
    set macros [lmap inst $ends { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    set registers [lmap inst $ends { if {![[$inst getMaster] isBlock]} { set inst } else continue }]
    puts $channel "  stage $level logic       [extent $logic]"
    puts $channel "  stage $level registers   [extent $registers]"
    foreach line [group_lines $registers] { puts $channel $line }
    foreach inst $macros { puts $channel "  stage $level macro       [$inst getName] [bbox_um $inst]" }
    set stage $registers
}
puts $channel ""

puts $channel "Fan-in of the col_ready register (cell centres, um)"
set sources [fanin_registers [$output findITerm D]]
puts $channel "  registers        [extent $sources]"
foreach line [group_lines $sources] { puts $channel $line }
lassign [fanout_stage [list $output]] ends logic
puts $channel "  fan-out logic    [extent $logic]"
puts $channel "  fan-out ends     [extent $ends]"
foreach line [group_lines $ends] { puts $channel $line }
close $channel

puts "collocated port paths written to $report_file"
