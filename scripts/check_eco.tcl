#------------------------------------------------------------------------------
# check_eco.tcl
# ECO database against the frozen base revision
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/query.tcl
source eco/query.tcl

read_liberty $slow_lib
foreach lib $sram_slow_lib { read_liberty $lib }
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc eco/func.sdc

# A damaged copy of the design, for the check's own test
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set block [ord::get_db_block]

# ---- Cells ------------------------------------------------------------------

# Kind, master, place and orientation of every cell but the fillers. Fillers
# are left out, since they hold no function and are taken out and put back
# around every edit.
set tree_cells   [clock_tree_cells [list $core_clock $search_clock]]
set flop_names   {}
foreach name [flop_cells $tree_cells] { dict set flop_names $name 1 }

set cells {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    if {[dict exists $tree_cells $name]} {
        set kind clock
    } elseif {[dict exists $flop_names $name]} {
        set kind flop
    } elseif {[string match spare_c* $name]} {
        set kind spare
    } elseif {[[$inst getMaster] isBlock]} {
        set kind macro
    } else {
        set kind cell
    }
    dict set cells $name [list $kind $master {*}[$inst getLocation] [$inst getOrient]]
}

# The base's cells are written in a session of their own, since one session
# holds one database.
if {[info exists ::env(CHECK_FACTS)]} {
    set channel [open $::env(CHECK_FACTS) w]
    dict for {name fact} $cells { puts $channel [join [list $name {*}$fact] \t] }
    close $channel
    puts "check_eco: [dict size $cells] cells of $::env(CHECK_DB) written"
    exit 0
}

set base {}
set channel [open $::env(CHECK_BASE)]
foreach line [split [read -nonewline $channel] \n] {
    set fields [split $line \t]
    dict set base [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

set failures 0

proc verdict {ok name detail} {
    global failures
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# ---- Clock tree and flops ---------------------------------------------------

# Every cell of a kind in the base must stand in the ECO database as the
# same kind, with the same master, place and orientation, and the ECO
# database may have no cell of that kind that the base lacks.
proc frozen_kind {kind} {
    global base cells
    set wrong {}
    set count 0
    dict for {name fact} $base {
        if {[lindex $fact 0] ne $kind} continue
        incr count
        if {![dict exists $cells $name]} {
            lappend wrong "$name removed"
        } elseif {[dict get $cells $name] ne $fact} {
            lappend wrong "$name now [lrange [dict get $cells $name] 1 end], was [lrange $fact 1 end]"
        }
    }
    dict for {name fact} $cells {
        if {[lindex $fact 0] eq $kind && ![dict exists $base $name]} { lappend wrong "$name added" }
    }
    list $count $wrong
}

lassign [frozen_kind clock] count wrong
verdict [expr {$count > 0 && [llength $wrong] == 0}] clock-tree \
    "$count cells, [llength $wrong] changed [lrange $wrong 0 3]"

lassign [frozen_kind flop] count wrong
verdict [expr {$count > 0 && [llength $wrong] == 0}] flops \
    "$count flops, [llength $wrong] changed [lrange $wrong 0 3]"

# Spare logic cells and their ties (the spare flops are flops above)
lassign [frozen_kind spare] count wrong
verdict [expr {$count > 0 && [llength $wrong] == 0}] spares \
    "$count spare cells and ties, [llength $wrong] changed [lrange $wrong 0 3]"

# ---- Disturbed cells --------------------------------------------------------

set disturbed_limit 0.03

set added   0
set removed 0
set resized 0
set moved   0
dict for {name fact} $base {
    if {![dict exists $cells $name]} {
        incr removed
        continue
    }
    set now [dict get $cells $name]
    if {[lindex $now 1] ne [lindex $fact 1]} {
        incr resized
    } elseif {[lrange $now 2 end] ne [lrange $fact 2 end]} {
        incr moved
    }
}
dict for {name fact} $cells {
    if {![dict exists $base $name]} { incr added }
}
set disturbed [expr {$added + $removed + $resized + $moved}]
set share [expr {double($disturbed) / [dict size $base]}]
verdict [expr {$share <= $disturbed_limit}] disturbed \
    [format "%d of %d cells (%.2f %%, at most %.0f %%): %d added, %d removed, %d resized, %d moved" \
        $disturbed [dict size $base] [expr {100 * $share}] [expr {100 * $disturbed_limit}] \
        $added $removed $resized $moved]

# ---- Collocated pins --------------------------------------------------------

set die          [$block getDieArea]
set die_width    [to_um [$die dx]]
set die_height   [to_um [$die dy]]
set third_low    [expr {$upper_third * $die_height}]

# Every shape of a col_ pin must lie on the east edge's upper third in the
# pin layer, and no other pin may lie there.
set misplaced {}
set heights   {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set collocated [string match col_* $name]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set east  [expr {abs([to_um [$box xMax]] - $die_width) < 0.01}]
            set low   [to_um [$box yMin]]
            set high  [to_um [$box yMax]]
            set inside [expr {$east && $low >= $third_low && $high <= $die_height}]
            if {$collocated && (!$inside || $layer ne $pin_layer_ew)} {
                lappend misplaced [format "%s %s at %.2f %.2f" $name $layer [to_um [$box xMax]] $low]
            }
            if {!$collocated && $east && $high > $third_low} {
                lappend misplaced [format "%s in the upper third at %.2f" $name $low]
            }
            if {$collocated} { lappend heights [list $name [expr {($low + $high) / 2}]] }
        }
    }
}
verdict [expr {[llength $heights] > 0 && [llength $misplaced] == 0}] col-pins \
    [format "%d shapes, east edge above %.1f um on %s, %d misplaced %s" \
        [llength $heights] $third_low $pin_layer_ew [llength $misplaced] [lrange $misplaced 0 3]]

# Data bits rise with their index, and no two pins are closer than 1 um.
set order {}
set crowded {}
set previous ""
foreach entry [lsort -real -index 1 $heights] {
    lassign $entry name height
    if {$previous ne "" && $height - [lindex $previous 1] < 1.0} { lappend crowded $name }
    if {[regexp {^col_data\[(\d+)\]$} $name -> bit]} { lappend order $bit }
    set previous $entry
}
set in_order [expr {$order eq [lsort -integer $order]}]
verdict [expr {$in_order && [llength $crowded] == 0}] col-order \
    "data bits [expr {$in_order ? "in order" : "out of order"}], [llength $crowded] pins closer than 1 um [lrange $crowded 0 3]"

# ---- Verdict ----------------------------------------------------------------

if {$failures} {
    puts "check_eco: $failures checks failed"
    exit 1
}
puts "check_eco: all checks passed"
