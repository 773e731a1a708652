#------------------------------------------------------------------------------
# eco.tcl
# Late change on the routed base revision
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/query.tcl
source eco/query.tcl

set eco_dir    $::env(ECO_DIR)
set stage_dir  $eco_dir/route
file mkdir $stage_dir

# ---- Design -----------------------------------------------------------------

source flow/corners.tcl
read_db $::env(ECO_BASE_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE_VIEWS)/partition_engine_$corner.spef
}
set ::clock_tree_built 1
read_sdc eco/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc worst_slack {side} {
    expr {[sta::worst_slack_cmd $side] * 1e9}
}

# Worst slack by group and corner, and the ECO's port paths
proc write_timing {file title} {
    set channel [open $file w]
    foreach scene {slow fast} {
        foreach {side check} {max setup min hold} {
            with_output_to_variable table { report_checks -scenes $scene -path_delay $side -format slack_only }
            puts $channel "$check at the $scene corner, $title\n$table"
        }
    }
    set inputs  [get_ports {dec_ready col_valid col_data[*]}]
    set outputs [get_ports {dec_valid dec_data[*] col_ready}]
    foreach {side check} {max setup min hold} {
        with_output_to_variable table {
            report_checks -path_delay $side -from $inputs -group_path_count 3 -format end
            report_checks -path_delay $side -to $outputs -group_path_count 3 -format end
        }
        puts $channel "$check of the decision and collocated ports, $title\n$table"
    }
    close $channel
}

# ---- Starting point ---------------------------------------------------------

# The base layout with its own extracted parasitics, against the new budgets
write_timing $stage_dir/before.rpt "base layout, ECO budgets"
set before_setup [worst_slack max]
set before_hold  [worst_slack min]

# ---- Frozen cells -----------------------------------------------------------

# Clock-tree cells, their nets and every flop are marked dont_touch, so that
# no repair below can size or buffer them.
set tree_cells [clock_tree_cells [list $core_clock $search_clock]]
set flops      [flop_cells $tree_cells]
foreach name [concat [dict keys $tree_cells] $flops] {
    [$block findInst $name] setDoNotTouch 1
}
foreach port [list $core_clock $search_clock] {
    [[$block findBTerm $port] getNet] setDoNotTouch 1
}
foreach name [dict keys $tree_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}
puts "frozen: [dict size $tree_cells] clock-tree cells and [llength $flops] flops"

# ---- Cell states ------------------------------------------------------------

# Master, place and status of every cell, to find what an edit changed
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

# Cells that are new since the states were taken, or have another master,
# place or orientation
proc changed_cells {states} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $states $name]} {
            lappend changed $name
            continue
        }
        lassign [dict get $states $name] master location orient
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location
            || [$inst getOrient] ne $orient} {
            lappend changed $name
        }
    }
    return $changed
}

# Fillers within this reach of a changed cell are taken out, so that the
# legalizer finds sites for it near where the edit put it.
set filler_reach_x  10.0
set filler_reach_y  [expr {2 * $row_height}]

# Every cell but the given ones is locked, and its old status returned
proc lock_cells {names} {
    set movable {}
    foreach name $names { dict set movable $name 1 }
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $status
}

proc unlock_cells {status} {
    set block [ord::get_db_block]
    dict for {name old} $status {
        [$block findInst $name] setPlacementStatus $old
    }
}

# Only the given cells are legalized. Fillers around them are removed, and
# every other cell is locked while the legalizer runs.
proc place_changed {names} {
    global block fill_cells filler_reach_x filler_reach_y row_height
    if {![llength $names]} return
    set dbu      [$block getDbUnitsPerMicron]
    set reach_x  [expr {round($filler_reach_x * $dbu)}]
    set reach_y  [expr {round($filler_reach_y * $dbu)}]
    set row_step [expr {round($row_height * $dbu)}]

    # Fillers by row, so that each window looks only at its own rows
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            dict lappend fillers [expr {[[$inst getBBox] yMin] / $row_step}] $inst
        }
    }
    set doomed {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $reach_x}]
        set x1 [expr {[$box xMax] + $reach_x}]
        set y0 [expr {[$box yMin] - $reach_y}]
        set y1 [expr {[$box yMax] + $reach_y}]
        for {set row [expr {$y0 / $row_step}]} {$row * $row_step < $y1} {incr row} {
            if {![dict exists $fillers $row]} continue
            foreach inst [dict get $fillers $row] {
                set filler [$inst getBBox]
                if {[$filler xMax] > $x0 && [$filler xMin] < $x1} { dict set doomed [$inst getName] $inst }
            }
        }
    }
    dict for {name inst} $doomed { odb::dbInst_destroy $inst }

    set status [lock_cells $names]
    detailed_placement
    unlock_cells $status
    puts "placed [llength $names] changed cells, [dict size $doomed] fillers removed around them"
}

# Wires of every signal net on the given cells are removed, so that the
# incremental routes and the detailed router lay them anew.
proc unroute_cells {names} {
    global block
    set nets {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict size $nets]
}

set base_states [cell_states]

# ---- Incremental global route -----------------------------------------------

foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ---- Collocated pins --------------------------------------------------------

set die         [$block getDieArea]
set die_width   [to_um [$die dx]]
set die_height  [to_um [$die dy]]

# Data bits in order from the bottom, then ready and valid
set collocated_ports {}
foreach bterm [$block getBTerms] {
    if {[string match col_* [$bterm getName]]} { lappend collocated_ports [$bterm getName] }
}
set collocated_ports [lsort -dictionary $collocated_ports]

# The pin row is centred on the collocated registers, within the east edge's
# upper third and clear of the north-east corner.
set registers {}
foreach port $collocated_ports {
    lappend registers {*}[port_registers [$block findBTerm $port]]
}
set registers [lsort -unique $registers]
set heights {}
set east_gap  0.0
set north_gap 0.0
foreach inst $registers {
    lassign [bbox_um $inst] x0 y0 x1 y1
    lappend heights [expr {($y0 + $y1) / 2}]
    set east_gap  [expr {max($east_gap, $die_width - $x0)}]
    set north_gap [expr {max($north_gap, $die_height - $y0)}]
}
set register_centre [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
puts [format "collocated registers: %d, centred at y %.1f um, within %.1f um of the east edge and %.1f um of the north edge" \
    [llength $registers] $register_centre $east_gap $north_gap]

set span        [expr {$pin_pitch * ([llength $collocated_ports] - 1)}]
set lowest      [expr {$upper_third * $die_height + $pin_pitch + $span / 2}]
set highest     [expr {$die_height - $corner_clearance - $span / 2}]
set pin_centre  [expr {min(max($register_centre, $lowest), $highest)}]
# A speed grade that drops into another grade's place takes that grade's row.
if {[info exists collocated_pin_centre]} { set pin_centre $collocated_pin_centre }

set position [expr {$pin_centre - $span / 2}]
foreach port $collocated_ports {
    set bterm [$block findBTerm $port]
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    place_pin -pin_name $port -layer $pin_layer_ew -location [list $die_width $position] -force_to_die_boundary
    set position [expr {$position + $pin_pitch}]
}

# ---- Port buffers -----------------------------------------------------------

# The buffer on each collocated port net moves beside its new pin, so that
# the pin keeps the small load that the base gave it. A register on the net
# stays where it is.
set core       [$block getCoreArea]
set port_cells {}
foreach port $collocated_ports {
    set bterm [$block findBTerm $port]
    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} continue
        $inst setLocation [expr {[$core xMax] - [$master getWidth]}] [expr {$pin_y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend port_cells [$inst getName]
    }
}

set changed [changed_cells $base_states]
place_changed $changed
set nets [unroute_cells $changed]
foreach port $collocated_ports {
    set net [[$block findBTerm $port] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "edit: [llength $collocated_ports] pins and [llength $port_cells] port cells moved, $nets nets unrouted"

global_route -end_incremental

estimate_parasitics -global_routing
write_timing $stage_dir/edit.rpt "after the edit, on global routes"
set edit_setup [worst_slack max]
set edit_hold  [worst_slack min]
puts [format "after the edit on global routes: setup %.3f ns, hold %.3f ns" $edit_setup $edit_hold]

# ---- Repair -----------------------------------------------------------------

# Repair runs only where the edit left a miss. The repair was seen to shift
# neighbouring cells, flops and clock cells among them, to make room for new
# ones in spite of their dont_touch marks, so every cell of the design is
# locked while it runs and the repair can only add cells. It also removes no
# buffer, since the change allows no cell to be taken out. The hold margin is
# kept small, so that endpoints far from the change are not padded.
set eco_setup_margin  0.0
set eco_hold_margin   0.03
# Hold below this slack on global routes is repaired; a grade can set it
if {![info exists eco_global_hold_floor]} { set eco_global_hold_floor 0.0 }

set repaired {}
if {$edit_setup < 0 || $edit_hold < 0} {
    global_route -start_incremental
    set repair_states [cell_states]
    set status [lock_cells {}]
    if {$edit_setup < 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
    if {[worst_slack min] < $eco_global_hold_floor} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    unlock_cells $status
    set repaired [changed_cells $repair_states]
    place_changed $repaired
    set nets [unroute_cells $repaired]
    puts "repair: [llength $repaired] cells added, sized or moved, $nets nets unrouted"
    global_route -end_incremental
    estimate_parasitics -global_routing
}

write_timing $stage_dir/global.rpt "ECO on global routes"
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
puts [format "ECO on global routes: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < $route_setup_floor || $hold_slack < min($route_hold_floor, $eco_global_hold_floor)} {
    error [format "timing on global routes is setup %.3f ns and hold %.3f ns, so detailed routing is not started" \
        $setup_slack $hold_slack]
}

# ---- Detailed route ---------------------------------------------------------

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# ---- Fill -------------------------------------------------------------------

# New fillers take a prefix of their own, so that no name of the base's
# fillers is used twice.
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement

# ---- Results ----------------------------------------------------------------

write_db  $stage_dir/route.odb
write_def $stage_dir/route.def
write_verilog -remove_cells $fill_cells $stage_dir/partition_engine.v

set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
drt::check_drc -output_file $stage_dir/check_drc.rpt
set channel [open $stage_dir/check_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# Changed cells against the base, fillers aside
set added   {}
set removed {}
set resized {}
set moved   {}
set base_count 0
dict for {name state} $base_states {
    lassign $state master location orient
    if {$master in $fill_cells} continue
    incr base_count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    if {![dict exists $base_states [$inst getName]]} { lappend added [$inst getName] }
}
set channel [open $stage_dir/changed_cells.txt w]
foreach kind {added removed resized moved} {
    foreach name [set $kind] { puts $channel "$kind $name" }
}
close $channel
set disturbed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]

set report [open $stage_dir/summary.rpt w]
puts $report [format "%-40s %9.3f ns" "setup slack of the base, ECO budgets" $before_setup]
puts $report [format "%-40s %9.3f ns" "hold slack of the base, ECO budgets" $before_hold]
puts $report [format "%-40s %9.3f ns" "setup slack after the edit" $edit_setup]
puts $report [format "%-40s %9.3f ns" "hold slack after the edit" $edit_hold]
puts $report [format "%-40s %9.3f ns" "setup slack of the ECO on global routes" $setup_slack]
puts $report [format "%-40s %9.3f ns" "hold slack of the ECO on global routes" $hold_slack]
puts $report [format "%-40s %9.1f um" "collocated pin row centre" $pin_centre]
puts $report [format "%-40s %9d" "cells of the base, fillers aside" $base_count]
puts $report [format "%-40s %9d" "cells added" [llength $added]]
puts $report [format "%-40s %9d" "cells removed" [llength $removed]]
puts $report [format "%-40s %9d" "cells resized" [llength $resized]]
puts $report [format "%-40s %9d" "cells moved" [llength $moved]]
puts $report [format "%-40s %9.2f %%" "disturbed share" [expr {100.0 * $disturbed / $base_count}]]
puts $report [format "%-40s %9s" "antenna violations" $antenna_count]
puts $report [format "%-40s %9s" "router check markers" $drc_count]
close $report

# ---- Functional netlist -----------------------------------------------------

# The RTL ties scan_out low and the chains drive it, so the copy for the
# equivalence check has no scan_out port. The database is not saved again.
set removed_ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed_ports
    }
}
if {$removed_ports == 0} {
    error "the ECO database has no scan_out port"
}
write_verilog -remove_cells $fill_cells $stage_dir/partition_engine_functional.v
