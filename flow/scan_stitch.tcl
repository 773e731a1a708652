#------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by clock domain and location
#------------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_masters [lmap {plain scan} $scan_twins { set scan }]

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# ---- Domains ----------------------------------------------------------------

# No chain may end on a first synchronizer stage, since its output would then
# also drive a port. Chains end on no flop that takes data across domains.
set domain_of     [scan_domains [lmap {clock count first} $scan_chains { set clock }] $scan_masters]
set crossing      [crossing_flops $domain_of]
foreach {clock count first} $scan_chains { set flops($clock) {} }
dict for {name clock} $domain_of { lappend flops($clock) [$block findInst $name] }

# ---- Chains -----------------------------------------------------------------

# Each domain is cut into vertical stripes of equal count, one a chain. A
# chain runs up the west half of its stripe and down the east half, row by
# row, so that it starts and ends near the scan ports on the south edge.
set row_dbu [expr {round($scan_row_height * [$block getDbUnitsPerMicron])}]

proc serpentine {insts upward row_dbu} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_xy $inst] x y
        set row [expr {$y / $row_dbu}]
        set along [expr {($row % 2) == ($upward ? 0 : 1) ? $x : -$x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }
}

set chain_report {}
foreach {clock count first} $scan_chains {
    set by_x [lmap entry [lsort -index 0 -integer [lmap inst $flops($clock) {
        list [lindex [inst_xy $inst] 0] $inst
    }]] { lindex $entry 1 }]
    set total [llength $by_x]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set stripe [lrange $by_x $start [expr {$start + $size - 1}]]
        incr start $size

        set middle [lindex [lsort -integer [lmap inst $stripe { lindex [inst_xy $inst] 0 }]] [expr {$size / 2}]]
        set west {}
        set east {}
        foreach inst $stripe {
            if {[lindex [inst_xy $inst] 0] < $middle} { lappend west $inst } else { lappend east $inst }
        }
        set order [concat [serpentine $west 1 $row_dbu] [serpentine $east 0 $row_dbu]]

        # Move the last flop that takes no data across domains to the end
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {[[lindex $order $last] getName] ni $crossing} break
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set index [expr {$first + $chain}]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst Q]
        }

        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {[$scan_out getNet] ne "NULL"} { $scan_out disconnect }
        $scan_out connect $previous
        lappend chain_report $index $clock [llength $order]
    }
}

# ---- Dead tie-offs ----------------------------------------------------------

# The RTL ties the scan outputs low, so the tie cells and buffers that now
# drive nothing are removed. Kept cells, the spares, stay.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} continue
        if {[$inst isDoNotTouch]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

puts "scan stitch: [llength $crossing] crossing flops kept off the chain ends"
foreach {index clock length} $chain_report {
    puts [format "scan chain %d on %-7s %6d flops" $index $clock $length]
}
