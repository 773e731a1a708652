#------------------------------------------------------------------------------
# spares.tcl
# Spare-cell clusters, placed after global placement
#------------------------------------------------------------------------------

# Clusters stand on a diamond lattice of pitch spare_aim, the densest that
# puts every point of the core within spare_aim (Manhattan) of a centre. A
# centre on a macro, halo or the keep-out moves to the nearest free place;
# a register that is then left beyond spare_aim gets a cluster of its own.
# One more cluster stands before the middle of each SRAM's pin edge.
#
# Every input is tied, through tie cells of at most spare_tie_fanout loads,
# and every logic output is left open. The logic spares and the tie cells are
# kept from every later repair. Each domain has as few spare flops as put one
# within the aim of each of its registers; they hang on their domain's clock
# net, so that the tree takes them in, and join the scan chains, which are
# stitched after this script.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---- Obstacles --------------------------------------------------------------

set spare_obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend spare_obstacles [bbox_um $inst] }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend spare_obstacles [list [to_um [$box xMin]] [to_um [$box yMin]] \
                                      [to_um [$box xMax]] [to_um [$box yMax]]]
    }
}
set core [$block getCoreArea]
set spare_core [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]

proc spare_blocked {x y margin} {
    global spare_obstacles
    foreach box $spare_obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return $box
        }
    }
    return ""
}

# The nearest free point to x y, searched on rings of growing radius
proc spare_free_spot {x y} {
    global spare_core spare_margin
    lassign $spare_core cx0 cy0 cx1 cy1
    set m $spare_margin
    for {set radius 0.0} {$radius <= 600.0} {set radius [expr {$radius + 5.0}]} {
        set steps [expr {max(1, int(ceil(8 * $radius / 5.0)))}]
        set best ""
        for {set k 0} {$k < $steps} {incr k} {
            set angle [expr {2 * acos(-1) * $k / $steps}]
            set px [expr {min(max($x + $radius * cos($angle), $cx0 + $m), $cx1 - $m)}]
            set py [expr {min(max($y + $radius * sin($angle), $cy0 + $m), $cy1 - $m)}]
            if {[spare_blocked $px $py $m] eq ""} {
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
            }
        }
        if {$best ne ""} { return [lrange $best 1 2] }
    }
    error "no free place for a spare cluster near $x $y"
}

# ---- Registers --------------------------------------------------------------

set spare_registers {}
foreach {clock count first} $scan_chains {
    foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        set box [$inst getBBox]
        lappend spare_registers [list $clock [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                             [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}

# ---- Centres ----------------------------------------------------------------

lassign $spare_core cx0 cy0 cx1 cy1
set centres {}
set row 0
for {set y [expr {$cy0 + $spare_aim / 2}]} {$y < $cy1 + $spare_aim} {set y [expr {$y + $spare_aim}]} {
    set shift [expr {($row % 2) * $spare_aim}]
    for {set x [expr {$cx0 + $spare_aim / 2 + $shift}]} {$x < $cx1 + $spare_aim} \
        {set x [expr {$x + 2 * $spare_aim}]} {
        lappend centres [spare_free_spot [expr {min($x, $cx1)}] [expr {min($y, $cy1)}]]
    }
    incr row
}

# A centre that no register is near is dropped.
set kept {}
foreach centre $centres {
    lassign $centre x y
    foreach register $spare_registers {
        lassign $register clock rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $spare_aim} {
            lappend kept $centre
            break
        }
    }
}
set centres $kept
set lattice_count [llength $centres]

# Registers left beyond the aim get a cluster at their own place.
set added 0
while 1 {
    set lonely ""
    foreach register $spare_registers {
        lassign $register clock rx ry
        set near 0
        foreach centre $centres {
            lassign $centre x y
            if {abs($rx - $x) + abs($ry - $y) <= $spare_aim} { set near 1; break }
        }
        if {!$near} { set lonely [list $rx $ry]; break }
    }
    if {$lonely eq ""} break
    set centre [spare_free_spot {*}$lonely]
    if {abs([lindex $centre 0] - [lindex $lonely 0]) + abs([lindex $centre 1] - [lindex $lonely 1]) > $spare_aim} {
        error "no free place for a spare cluster within $spare_aim um of the register at $lonely"
    }
    lappend centres $centre
    incr added
}

# Before the middle of each SRAM's pin edge, outside its halo
set edge_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [bbox_um $inst] x0 y0 x1 y1
    set pins_low [expr {[$inst getOrient] in {R0 MY}}]
    set y [expr {$pins_low ? $y0 - $spare_edge_offset : $y1 + $spare_edge_offset}]
    lappend centres [spare_free_spot [expr {($x0 + $x1) / 2}] $y]
    incr edge_count
}

# ---- Flops ------------------------------------------------------------------

# Each domain's flops go to as few clusters as leave every register of the
# domain within the aim of one: the cluster that reaches most registers not
# yet reached takes the next flop. Registers in the channels between SRAMs
# can move further in legalization than the aim allows for, so the flops are
# topped up once the placement is legal (spare_flops_top_up).
set cluster_domains [dict create]
foreach {clock count first} $scan_chains {
    set open {}
    foreach register $spare_registers {
        if {[lindex $register 0] eq $clock} { lappend open [lrange $register 1 2] }
    }
    while {[llength $open]} {
        set best -1
        set best_reach {}
        for {set index 0} {$index < [llength $centres]} {incr index} {
            if {[dict exists $cluster_domains $index] && $clock in [dict get $cluster_domains $index]} continue
            lassign [lindex $centres $index] x y
            set reach {}
            for {set k 0} {$k < [llength $open]} {incr k} {
                lassign [lindex $open $k] rx ry
                if {abs($rx - $x) + abs($ry - $y) <= $spare_aim} { lappend reach $k }
            }
            if {[llength $reach] > [llength $best_reach]} {
                set best $index
                set best_reach $reach
            }
        }
        if {$best < 0} { error "spare flops of $clock can not reach [llength $open] registers" }
        dict lappend cluster_domains $best $clock
        foreach k [lreverse $best_reach] { set open [lreplace $open $k $k] }
    }
}

# ---- Cells ------------------------------------------------------------------

proc spare_cell {name master_name x y} {
    global block db dbu
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Ties of one value: a new tie cell after every spare_tie_fanout loads
proc spare_tie {prefix value x y pins} {
    global spare_tie_fanout block
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {$value ? "L_HI" : "L_LO"}]
    set index 0
    set load $spare_tie_fanout
    foreach pin $pins {
        if {$load == $spare_tie_fanout} {
            set name ${prefix}_tie[expr {$value ? "hi" : "lo"}]$index
            set tie [spare_cell $name $master $x $y]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $output] connect $net
            incr index
            set load 0
        }
        $pin connect $net
        incr load
    }
}

set clock_net  [dict create]
foreach {clock count first} $scan_chains {
    dict set clock_net $clock [[$block findBTerm $clock] getNet]
}
set enable_net [[$block findBTerm $scan_enable] getNet]

set cluster 0
set spare_cells 0
set spare_area 0.0
set spare_flops 0
foreach centre $centres {
    lassign $centre x y
    set prefix [format "spare_c%02d" $cluster]
    set low {}
    set high {}
    foreach {master count} $spare_kinds {
        regsub {^sg13g2_} $master {} kind
        for {set k 0} {$k < $count} {incr k} {
            set inst [spare_cell ${prefix}_${kind}_$k $master $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend low $iterm }
            }
        }
    }
    set domains [expr {[dict exists $cluster_domains $cluster] ? [dict get $cluster_domains $cluster] : {}}]
    foreach clock $domains {
        set flop [spare_cell ${prefix}_flop_$clock $spare_flop $x $y]
        [$flop findITerm CLK] connect [dict get $clock_net $clock]
        [$flop findITerm SCE] connect $enable_net
        lappend low [$flop findITerm D]
        lappend high [$flop findITerm RESET_B]
        incr spare_flops
    }
    spare_tie $prefix 0 $x $y $low
    spare_tie $prefix 1 $x $y $high
    incr cluster
}

# Logic spares and ties are kept once connected; flops stay free, since the
# tree builder takes no kept sink.
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $spare_flop} { $inst setDoNotTouch 1 }
    incr spare_cells
    set spare_area [expr {$spare_area + [to_um [[$inst getMaster] getWidth]] * [to_um [[$inst getMaster] getHeight]]}]
}

puts [format "spares: %d clusters (%d on the lattice, %d for lone registers, %d at SRAM pin edges)" \
          $cluster $lattice_count $added $edge_count]
puts [format "spares: %d cells with ties, %d flops, %.1f um2" $spare_cells $spare_flops $spare_area]

# ---- Top-up after legalization ------------------------------------------------

# A register that legalization left beyond spare_aim of every cell of the
# clusters with a flop of its domain gives the nearest cluster without one a
# flop of that domain, with ties of its own. Returns the count of new flops;
# they join the chains when these are stitched again after the tree.
proc spare_flops_top_up {} {
    global block scan_chains spare_aim spare_flop scan_enable
    set cells [dict create]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_c[0-9]+)_(.+)$} [$inst getName] -> cluster part]} continue
        if {[regexp {^flop_(.+)$} $part -> clock]} {
            dict lappend flops $clock $cluster
        } elseif {![string match *tie* $part]} {
            set box [$inst getBBox]
            dict lappend cells $cluster [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                              [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    set added 0
    foreach {clock count first} $scan_chains {
        set clock_net [[$block findBTerm $clock] getNet]
        foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
            set inst [sta::sta_to_db_inst $cell]
            if {[string match spare_c* [$inst getName]]} continue
            set box [$inst getBBox]
            set rx [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set ry [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set nearest 1e9
            foreach cluster [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}] {
                foreach point [dict get $cells $cluster] {
                    set nearest [expr {min($nearest, abs([lindex $point 0] - $rx) + abs([lindex $point 1] - $ry))}]
                }
            }
            if {$nearest <= $spare_aim} continue
            set best ""
            set best_distance 1e9
            dict for {cluster points} $cells {
                if {[dict exists $flops $clock] && $cluster in [dict get $flops $clock]} continue
                foreach point $points {
                    set d [expr {abs([lindex $point 0] - $rx) + abs([lindex $point 1] - $ry)}]
                    if {$d < $best_distance} { set best_distance $d; set best $cluster }
                }
            }
            if {$best eq "" || $best_distance > $spare_aim} {
                error [format "no spare cluster within %.0f um of register %s" $spare_aim [$inst getName]]
            }
            set sx 0.0
            set sy 0.0
            foreach point [dict get $cells $best] {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            set n [llength [dict get $cells $best]]
            set x [expr {$sx / $n}]
            set y [expr {$sy / $n}]
            set flop [spare_cell ${best}_flop_$clock $spare_flop $x $y]
            [$flop findITerm CLK] connect $clock_net
            [$flop findITerm SCE] connect [[$block findBTerm $scan_enable] getNet]
            spare_tie ${best}_top 0 $x $y [list [$flop findITerm D]]
            spare_tie ${best}_top 1 $x $y [list [$flop findITerm RESET_B]]
            foreach tie [list ${best}_top_tielo0 ${best}_top_tiehi0] { [$block findInst $tie] setDoNotTouch 1 }
            dict lappend flops $clock $best
            incr added
            puts [format "spares: flop of %s added to %s for %s, %.1f um from the nearest" \
                      $clock $best [$inst getName] $nearest]
        }
    }
    return $added
}
