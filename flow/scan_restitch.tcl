#------------------------------------------------------------------------------
# scan_restitch.tcl
# Scan chains ordered again once the clock tree stands
#------------------------------------------------------------------------------

# The chains of the placement are ordered by location alone, so neighbours in
# a chain often hang on different leaves of the tree and their shift paths
# need hold cells. Here each domain's flops are grouped by the clock net at
# their pins (a leaf of the tree), leaves under one parent net are kept
# together, the groups are laid in the order of the placement's stripes and
# serpentine, and the domain's flops are cut into its chains again at the
# same lengths. Neighbours then share a leaf but where a leaf ends or a chain
# is cut, and mostly a parent where a leaf ends. Chains stay by domain, start
# at the net that their scan_in feeds and end at the buffer of their
# scan_out.

set block [ord::get_db_block]
set scan_masters [lmap {plain scan} $scan_twins { set scan }]

proc restitch_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A cell with one signal input and one output, as repair puts on a net
proc restitch_is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![string match sg13g2_sdf* [$master getName]]}
}

# The net that feeds the first flop of a chain: scan_in's net, forward
# through buffers, to the net with a scan data pin on it
proc chain_head {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $net }
            if {[$iterm isInputSignal] && [restitch_is_buffer [$iterm getInst]]} {
                set next [[lindex [lsearch -all -inline -not \
                    [lmap t [[$iterm getInst] getITerms] { expr {[$t isOutputSignal] ? $t : ""} }] ""] 0] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no scan data pin found behind scan_in\[$index\]"
}

# The input pin that takes the last flop's output towards scan_out: scan_out's
# net, back through buffers towards a flop's Q net, to the buffer input
# nearest that flop whose buffer and those after it feed nothing but the path.
# Repair may hang functional loads on a buffer of the path (in the
# derivative, a slew buffer of a register's Q that also fed the buffer of
# scan_out), and such a buffer keeps its input. The buffers left out of the
# path must invert an even number of times, so that scan_out keeps its
# polarity.
proc chain_tail {index} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    set path {}
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "scan_out\[$index\] has no driver" }
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} break
        if {![restitch_is_buffer $inst]} { error "scan_out\[$index\] is driven through [$inst getName]" }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set inverting [string match sg13g2_inv* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        lappend path [list $input [expr {$loads == 1}] $inverting]
        set net [$input getNet]
    }
    if {$depth == 20} { error "no flop found behind scan_out\[$index\]" }
    if {[llength $path] == 0} { error "scan_out\[$index\] has no buffer" }

    # path runs from scan_out towards the flop
    set tail ""
    for {set position 0} {$position < [llength $path]} {incr position} {
        lassign [lindex $path $position] input alone inverting
        if {!$alone} break
        set skipped 0
        foreach step [lrange $path [expr {$position + 1}] end] { incr skipped [lindex $step 2] }
        if {$skipped % 2 == 0} { set tail $input }
    }
    if {$tail eq ""} { error "scan_out\[$index\] has no buffer of its own to rewire" }
    return $tail
}

proc restitch_output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_Q"]
        $iterm connect $net
    }
    return $net
}

# Groups of one leaf, in a serpentine of rows of the given height, the first
# row at the south. Upward runs rows from south to north.
proc group_serpentine {groups centre upward row_dbu} {
    set keyed {}
    foreach group $groups {
        lassign [dict get $centre $group] x y
        set row [expr {int($y / $row_dbu)}]
        set along [expr {($row % 2) == ($upward ? 0 : 1) ? $x : -$x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $group]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }
}

set domain_of  [scan_domains [lmap {clock count first} $scan_chains { set clock }] $scan_masters]
set crossing   [crossing_flops $domain_of]
set row_dbu    [expr {round($restitch_row_height * [$block getDbUnitsPerMicron])}]

set restitch_report {}
foreach {clock count first} $scan_chains {
    # Ends of the chains as the placement stitched them
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend heads [chain_head [expr {$first + $chain}]]
        lappend tails [chain_tail [expr {$first + $chain}]]
    }

    # Flops by leaf, and the centre of each leaf's flops
    set members [dict create]
    dict for {name flop_clock} $domain_of {
        if {$flop_clock ne $clock} continue
        set inst [$block findInst $name]
        dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centre [dict create]
    dict for {leaf insts} $members {
        set sx 0.0
        set sy 0.0
        foreach inst $insts {
            lassign [restitch_xy $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        dict set centre $leaf [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
    }

    # Leaves under one parent net of the tree stay together, so that a chain
    # that leaves one leaf goes on in a sibling, clocked at nearly the same
    # time.
    set parent_of [dict create]
    set siblings [dict create]
    dict for {leaf insts} $members {
        set parent $leaf
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                    set parent [[$input getNet] getName]
                }
            }
        }
        dict set parent_of $leaf $parent
        dict lappend siblings $parent $leaf
    }
    set parent_centre [dict create]
    set parent_count [dict create]
    dict for {parent leaves} $siblings {
        set sx 0.0
        set sy 0.0
        set n 0
        foreach leaf $leaves {
            set k [llength [dict get $members $leaf]]
            lassign [dict get $centre $leaf] x y
            set sx [expr {$sx + $k * $x}]
            set sy [expr {$sy + $k * $y}]
            incr n $k
        }
        dict set parent_centre $parent [list [expr {$sx / $n}] [expr {$sy / $n}]]
        dict set parent_count $parent $n
    }

    # Stripes of about equal count by the x of each parent's centre; within a
    # stripe the west half runs up and the east half down, so that every
    # chain starts and ends near the south edge.
    set by_x [lmap entry [lsort -real -index 0 [lmap parent [dict keys $siblings] {
        list [lindex [dict get $parent_centre $parent] 0] $parent
    }]] { lindex $entry 1 }]
    set total 0
    dict for {leaf insts} $members { incr total [llength $insts] }
    set share [expr {double($total) / $count}]
    set order {}
    set stripe {}
    set stripe_count 0
    set done 0
    foreach parent $by_x {
        lappend stripe $parent
        set size [dict get $parent_count $parent]
        incr stripe_count $size
        set last_parent [expr {$parent eq [lindex $by_x end]}]
        if {$done + $stripe_count >= $share * ([llength $order] + 1) - 0.5 * $size || $last_parent} {
            lappend order $stripe
            incr done $stripe_count
            set stripe {}
            set stripe_count 0
        }
    }
    set sequence {}
    foreach stripe $order {
        set xs [lsort -real [lmap parent $stripe { lindex [dict get $parent_centre $parent] 0 }]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        foreach parent $stripe {
            if {[lindex [dict get $parent_centre $parent] 0] < $middle} { lappend west $parent } else { lappend east $parent }
        }
        foreach {parents upward} [list $west 1 $east 0] {
          foreach parent [group_serpentine $parents $parent_centre $upward $row_dbu] {
            foreach leaf [group_serpentine [dict get $siblings $parent] $centre $upward $row_dbu] {
                # Within a leaf, flops run along its longer side
                set insts [dict get $members $leaf]
                set keyed [lmap inst $insts { list {*}[restitch_xy $inst] $inst }]
                set xs [lmap k $keyed { lindex $k 0 }]
                set ys [lmap k $keyed { lindex $k 1 }]
                set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
                set index [expr {$wide ? 0 : 1}]
                set direction [expr {$upward ? "-increasing" : "-decreasing"}]
                foreach k [lsort -real $direction -index $index $keyed] { lappend sequence [lindex $k 2] }
            }
          }
        }
    }
    if {[llength $sequence] != $total} { error "restitch lost flops of $clock: [llength $sequence] of $total" }

    # Cut into the domain's chains at equal lengths, and rewire
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set part [lrange $sequence $start [expr {$start + $size - 1}]]
        incr start $size

        # The last flop must take no data across domains
        for {set last [expr {[llength $part] - 1}]} {$last >= 0} {incr last -1} {
            if {[[lindex $part $last] getName] ni $crossing} break
        }
        set part [concat [lreplace $part $last $last] [list [lindex $part $last]]]

        set previous [lindex $heads $chain]
        set shared 0
        set sibling 0
        set last_leaf ""
        foreach inst $part {
            set scan_in [$inst findITerm SCD]
            $scan_in disconnect
            $scan_in connect $previous
            set previous [restitch_output_net $inst]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$leaf eq $last_leaf} {
                incr shared
            } elseif {$last_leaf ne "" && [dict get $parent_of $leaf] eq [dict get $parent_of $last_leaf]} {
                incr sibling
            }
            set last_leaf $leaf
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $previous
        lappend restitch_report [expr {$first + $chain}] $clock [llength $part] $shared $sibling
    }
}

# ---- Dead buffers -------------------------------------------------------------

# Buffers that repair put on the old shift paths now drive nothing.
set restitch_removed 0
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![restitch_is_buffer $inst] || [$inst isDoNotTouch]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            incr restitch_removed
            set removed 1
        }
    }
}

foreach {index clock length shared sibling} $restitch_report {
    puts [format "scan chain %d on %-7s %6d flops, %6d shift paths within one leaf, %4d between sibling leaves" \
        $index $clock $length $shared $sibling]
}
puts "scan restitch: $restitch_removed buffers of the old shift paths removed"
