#------------------------------------------------------------------------------
# check_floorplan.tcl
# Layout against the floorplan and scan targets
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/query.tcl

# The base has the col_ pins on the north edge, the ECO revision in the upper
# third of the east edge.
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
if {$revision ni {base eco}} {
    error "CHECK_REVISION is '$revision', not base or eco"
}
if {![info exists ::env(CHECK_NETLIST)] || ![file isfile $::env(CHECK_NETLIST)]} {
    error "CHECK_NETLIST must name the synthesized netlist"
}

read_db $::env(CHECK_DB)
read_liberty $slow_lib
foreach lib $sram_slow_lib { read_liberty $lib }
read_sdc constraints/func.sdc

# A damaged copy of the design or the settings, for the check's own test
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set block    [ord::get_db_block]
set failures 0
puts "floorplan check of the $revision revision on $::env(CHECK_DB)"

proc verdict {ok name detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[to_um [$box xMin]] < $x1 && [to_um [$box xMax]] > $x0
          && [to_um [$box yMin]] < $y1 && [to_um [$box yMax]] > $y0}
}

set die           [$block getDieArea]
set core          [$block getCoreArea]
set die_width     [to_um [$die dx]]
set die_height    [to_um [$die dy]]
set keepout_side  [expr {$keepout_fraction * $die_width}]

# ---- Outline and utilization ------------------------------------------------

set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] outline \
    [format "%.1f x %.1f um, ratio %.3f" $die_width $die_height $ratio]

proc master_area {master} {
    expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}
}

# Synthesized cells, every flop at the area of its scan twin, and the macros
set twin [dict create {*}$scan_twins]
set synthesized_area   0.0
set synthesized_cells  0
set synthesized_macros 0
set channel [open $::env(CHECK_NETLIST)]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\S+)\s+\S+\s*\(} $line -> name]} continue
    if {[dict exists $twin $name]} { set name [dict get $twin $name] }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    set synthesized_area [expr {$synthesized_area + [master_area $master]}]
    if {[$master isBlock]} { incr synthesized_macros } else { incr synthesized_cells }
}
close $channel
if {$synthesized_cells == 0} {
    error "no library cell found in $::env(CHECK_NETLIST)"
}

# Cells of the layout itself, fillers aside, over the whole core as the
# sign-off's utilization counts them, for comparison only
set layout_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} { set layout_area [expr {$layout_area + [master_area $master]}] }
}

set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set usable [expr {[to_um [$core dx]] * [to_um [$core dy]] \
                  - max(0.0, $keepout_side - $core_x0) * max(0.0, $keepout_side - $core_y0)}]
set utilization [expr {$synthesized_area / $usable}]
verdict [expr {abs($utilization - $target_utilization) <= 0.005}] utilization \
    [format "%.1f %% of the core less the keep-out for %d synthesized standard cells and %d macros; the layout's cells fill %.1f %% of the core" \
        [expr {100 * $utilization}] $synthesized_cells $synthesized_macros \
        [expr {100 * $layout_area / ([to_um [$core dx]] * [to_um [$core dy]])}]]

# ---- Keep-out ---------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] 0 0 $keepout_side $keepout_side]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] 0 0 $keepout_side $keepout_side]} { lappend intruders [$row getName] }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $box 0 0 $keepout_side $keepout_side]} { lappend intruders "[$net getName] strap" }
        }
    }
}

# Routed wires are taken shape by shape where the wire reaches the keep-out.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![overlaps [$wire getBBox] 0 0 $keepout_side $keepout_side]} continue
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[overlaps $shape 0 0 $keepout_side $keepout_side]} {
            lappend intruders "[$net getName] wire"
            break
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[to_um [$box xMin]] <= 0 && [to_um [$box yMin]] <= 0
        && [to_um [$box xMax]] >= $keepout_side && [to_um [$box yMax]] >= $keepout_side} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend intruders "no obstruction on [$layer getName]"
    }
}
verdict [expr {[llength $intruders] == 0}] keep-out \
    [format "%.1f um square, %d intrusions %s" $keepout_side [llength $intruders] [lrange $intruders 0 4]]

# ---- Macros -----------------------------------------------------------------

set wrong {}
foreach {name orientation} $macro_orientation {
    set inst [macro_instance $name]
    if {[$inst getOrient] ne $orientation} { lappend wrong "$name [$inst getOrient]" }
    if {![$inst isFixed]} { lappend wrong "$name not fixed" }
}
verdict [expr {[llength $wrong] == 0}] macro-orientation "[expr {[llength $macro_orientation] / 2}] macros $wrong"

set west_edge 0.0
foreach name {u_grid_bank0 u_grid_bank2 u_strip_columns} {
    set west_edge [expr {max($west_edge, [lindex [bbox_um [macro_instance $name]] 2])}]
}
set east_edge 1e9
foreach name {u_grid_bank1 u_grid_bank3 u_merge_cost} {
    set east_edge [expr {min($east_edge, [lindex [bbox_um [macro_instance $name]] 0])}]
}
set channel [expr {$east_edge - $west_edge}]
set held 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [to_um [$box xMin]] <= $west_edge + 0.5 && [to_um [$box xMax]] >= $east_edge - 0.5} {
        set held 1
    }
}
verdict [expr {$channel >= $min_bank_channel && $held}] channel \
    [format "%.1f um between the bank columns, soft blockage %s" $channel [expr {$held ? "present" : "missing"}]]

# ---- Pins -------------------------------------------------------------------

# Each port: edge, layer and its place along the edge
proc pin_place {name} {
    global die_width die_height
    set bterm [[ord::get_db_block] findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2}]
    set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2}]
    set layer [[$box getTechLayer] getName]
    if {$x < 1.0} { return [list west $layer $y] }
    if {$x > $die_width - 1.0} { return [list east $layer $y] }
    if {$y < 1.0} { return [list south $layer $x] }
    return [list north $layer $x]
}

set band_top     [lindex [bbox_um [macro_instance u_grid_bank0]] 1]
set band_low     [lindex [bbox_um [macro_instance u_grid_bank2]] 3]
set column_low   [lindex [bbox_um [macro_instance u_strip_columns]] 1]
set gap_west     [lindex [bbox_um [macro_instance u_strip_rows]] 2]
set gap_east     [lindex [bbox_um [macro_instance u_decision_queue]] 0]
set upper_third_low [expr {$upper_third * $die_height}]

# Group, ports, edge, layers and the range along the edge
if {$revision eq "eco"} {
    set collocated_rule [list east {Metal3} $upper_third_low $die_height]
} else {
    set collocated_rule [list north {Metal2 Metal4} [expr {$die_width - $collocated_reach}] $die_width]
}
set pin_rules [list \
    sad     {sad_*}                         west  {Metal3}        $band_low $band_top \
    cmd     {cmd_* ms_clk ms_rst_n}         west  {Metal3}        $keepout_side $column_low \
    dec     {dec_*}                         east  {Metal3}        0 $upper_third_low \
    col     {col_*}                         {*}$collocated_rule \
    scan    {scan_* test_mode rst_n}        south {Metal2 Metal4} $keepout_side $die_width \
    clk     {clk}                           south {Metal2 Metal4} $gap_west $gap_east]

set misplaced {}
set placed_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $name] edge layer along
    lappend placed_pins [list $edge $along $name]
    set matched 0
    foreach {group patterns rule_edge layers low high} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} continue
        if {$edge ne $rule_edge || $layer ni $layers || $along < $low || $along > $high} {
            lappend misplaced "$name $edge $layer [format %.1f $along]"
        }
        break
    }
    if {!$matched} { lappend misplaced "$name has no rule" }
    if {$edge eq "east" && $along > $upper_third_low && !($revision eq "eco" && $matched && $group eq "col")} {
        lappend misplaced "$name in the east upper third"
    }
}
verdict [expr {[llength $misplaced] == 0}] pin-sides "[llength $placed_pins] pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

set crowded {}
foreach entry $placed_pins { lappend by_edge([lindex $entry 0]) $entry }
foreach edge [array names by_edge] {
    set along_edge [lsort -real -index 1 $by_edge($edge)]
    for {set i 1} {$i < [llength $along_edge]} {incr i} {
        set gap [expr {[lindex $along_edge $i 1] - [lindex $along_edge [expr {$i - 1}] 1]}]
        if {$gap < 1.0} { lappend crowded [lindex $along_edge $i 2] }
    }
}
verdict [expr {[llength $crowded] == 0}] pin-pitch "[llength $crowded] pins closer than 1 um [lrange $crowded 0 4]"

# ---- Layers -----------------------------------------------------------------

set high_shapes {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} { lappend high_shapes "[$net getName] $layer" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {($supply && $layer ne "TopMetal1") || (!$supply && $layer in {TopMetal1 TopMetal2})} {
                lappend high_shapes "[$bterm getName] $layer"
            }
        }
    }
}

# Routed wires and their vias stay on Metal1 to Metal5
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {![$shape isVia]} {
            set layer [$shape getTechLayer]
        } elseif {[$shape getTechVia] ne "NULL"} {
            set layer [[$shape getTechVia] getTopLayer]
        } else {
            set layer [[$shape getVia] getTopLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            lappend high_shapes "[$net getName] [$layer getName]"
            break
        }
    }
}
verdict [expr {$signal_layers eq "Metal1-Metal5" && [llength $high_shapes] == 0}] layers \
    "signals $signal_layers, [llength $high_shapes] shapes off their layers [lrange [lsort -unique $high_shapes] 0 4]"

# ---- Scan chains ------------------------------------------------------------

set scan_masters [lmap {plain scan} $scan_twins { set scan }]
set domain_of    [scan_domains [lmap {clock count first} $scan_chains { set clock }] $scan_masters]
set crossing     [crossing_flops $domain_of]

# Scan inputs and ports that a net feeds, looking through cells with one
# input and one output. Hold repair puts delay cells into the links, and a
# chain may end on a flop whose output passes inverters on its way out.
proc scan_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend sinks [list flop $inst]
            continue
        }
        if {[$master isBlock] || [$master isSequential]} continue
        set inputs  0
        set outputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { incr inputs }
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
        }
        if {$inputs == 1 && [llength $outputs] == 1} {
            lappend sinks {*}[scan_sinks [lindex $outputs 0]]
        }
    }
    return $sinks
}

set chains {}
set problems {}
set stitched 0
foreach {clock count first} $scan_chains {
    for {set index $first} {$index < $first + $count} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set clocks {}
        set last ""
        set end ""
        while {$net ne "NULL" && $length <= [dict size $domain_of]} {
            set sinks [scan_sinks $net]
            set flops [lsearch -all -inline -index 0 $sinks flop]
            set ports [lsearch -all -inline -index 0 $sinks port]
            if {[llength $flops] == 1} {
                set last [lindex $flops 0 1]
                dict set clocks [dict get $domain_of [$last getName]] 1
                incr length
                set net [[$last findITerm Q] getNet]
            } else {
                set end [lindex $ports 0 1]
                if {[lsearch -exact -index 1 $ports "scan_out\[$index\]"] >= 0} { set end "scan_out\[$index\]" }
                break
            }
        }
        incr stitched $length
        dict set chains $index [list $clock $length]
        if {$end ne "scan_out\[$index\]"} { lappend problems "chain $index ends at '$end'" }
        if {[dict keys $clocks] ne [list $clock]} { lappend problems "chain $index clocks [dict keys $clocks]" }
        if {$last ne "" && [$last getName] in $crossing} {
            lappend problems "chain $index ends on crossing flop [$last getName]"
        }
    }
}
# A spare flop that the top-up after legalization added to a cluster joins
# the chains when the clock-tree stage cuts them again, so on the placement
# it may stand apart, its scan input open. The final database holds every
# flop on the chains.
set waiting 0
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "place"} {
    dict for {name clock} $domain_of {
        if {![regexp {^(spare_c[0-9]+)_flop_} $name -> cluster]} continue
        if {[$block findInst ${cluster}_top_tielo0] eq "NULL"} continue
        if {[[[$block findInst $name] findITerm SCD] getNet] ne "NULL"} continue
        incr waiting
    }
}
if {$stitched + $waiting != [dict size $domain_of]} {
    lappend problems "$stitched of [dict size $domain_of] scan flops on the chains"
}
set waiting_note [expr {$waiting > 0 ? "$waiting top-up spare flops join after the tree" : ""}]
verdict [expr {[llength $problems] == 0}] scan-chains \
    "[dict size $chains] chains, [llength $crossing] crossing flops kept off the ends $waiting_note [lrange $problems 0 3]"

set spread {}
foreach {clock count first} $scan_chains {
    set lengths {}
    dict for {index entry} $chains {
        if {[lindex $entry 0] eq $clock} { lappend lengths [lindex $entry 1] }
    }
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set worst [expr {max(abs([tcl::mathfunc::max {*}$lengths] - $mean), abs([tcl::mathfunc::min {*}$lengths] - $mean)) / $mean}]
    lappend spread [format "%s %s (%.1f %%)" $clock $lengths [expr {100 * $worst}]]
    if {$worst > $scan_balance} { set unbalanced 1 }
}
verdict [expr {![info exists unbalanced]}] scan-balance [join $spread ", "]

# ---- Verdict ----------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
