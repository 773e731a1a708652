#------------------------------------------------------------------------------
# cts.tcl
# Clock trunk, leaf trees and post-tree timing repair
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/query.tcl

set build_dir  $::env(BUILD_DIR)
set stage_dir  $build_dir/cts
file mkdir $stage_dir

# ---- Design -----------------------------------------------------------------

source flow/corners.tcl
read_db $build_dir/place/place.odb
read_sdc constraints/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---- SRAM clock pins --------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# up to 0.3 ns ahead of the registers. Their clock pins are taken off clk
# here and hung on the register tree, beside the flops at their pins, once
# it is built.
set core_net [[$block findBTerm $core_clock] getNet]
set macro_clock_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_clock_pins $iterm }
}
foreach iterm $macro_clock_pins { $iterm disconnect }

# ---- Trunk of clk -----------------------------------------------------------

# Places that trunk buffers must avoid: macros, the keep-out and the halos.
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [bbox_um $inst] }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend obstacles [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
}
set core [$block getCoreArea]
set core_box [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]

# The nearest point to x y that is clear of every obstacle by the clearance
proc clear_spot {x y} {
    global obstacles core_box trunk_clearance
    lassign $core_box cx0 cy0 cx1 cy1
    set margin $trunk_clearance
    for {set pass 0} {$pass < 20} {incr pass} {
        set x [expr {min(max($x, $cx0 + $margin), $cx1 - $margin)}]
        set y [expr {min(max($y, $cy0 + $margin), $cy1 - $margin)}]
        set moved 0
        foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            set x0 [expr {$x0 - $margin}]
            set y0 [expr {$y0 - $margin}]
            set x1 [expr {$x1 + $margin}]
            set y1 [expr {$y1 + $margin}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            set ranked [lsort -real -index 0 $exits]
            foreach exit $ranked {
                lassign $exit distance ex ey
                if {$ex > $cx0 + $margin && $ex < $cx1 - $margin && $ey > $cy0 + $margin && $ey < $cy1 - $margin} break
            }
            set x $ex
            set y $ey
            set moved 1
        }
        if {!$moved} break
    }
    list $x $y
}

# One clock buffer centred on x y, driving a new net
proc trunk_buffer {name master_name input_net x y} {
    global block db dbu
    lassign [clear_spot $x $y] x y
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    return $output_net
}

# Buffers from one point to the next, first up or down and then across, at
# most one segment apart, the last on the end point. Returns its net.
proc buffer_chain {name input_net from to} {
    global trunk_cell trunk_segment
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $trunk_segment)))}]
    set net $input_net
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
            set y $y1
        }
        set suffix [expr {$step == $steps ? "" : "_repeater$step"}]
        set net [trunk_buffer $name$suffix $trunk_cell $net $x $y]
    }
    return $net
}

set die          [$block getDieArea]
set die_width    [to_um [$die dx]]
set die_height   [to_um [$die dy]]
set clock_pin    [lindex [[$block findBTerm $core_clock] getBPins] 0]
set pin_box      [$clock_pin getBBox]
set pin_x        [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_xy      [list $pin_x [lindex $core_box 1]]
set centre_xy    [list [expr {$die_width / 2}] [expr {$die_height / 2}]]

set root_net     [trunk_buffer clk_trunk_root $trunk_cell $core_net {*}$root_xy]
set centre_net   [buffer_chain clk_trunk_centre $root_net $root_xy $centre_xy]

# Each level splits every node in four, towards the centres of its quarters,
# so that every tap lies at the centre of its share of the die and all taps
# are as far from the centre.
set nodes [list [list $centre_xy $centre_net]]
set step_x [expr {$die_width / 4}]
set step_y [expr {$die_height / 4}]
for {set level 1} {$level <= $trunk_levels} {incr level} {
    set next {}
    set index 0
    foreach node $nodes {
        lassign $node xy net
        lassign $xy x y
        foreach dx [list -$step_x $step_x] {
            foreach dy [list -$step_y $step_y] {
                set child [list [expr {$x + $dx}] [expr {$y + $dy}]]
                set name [expr {$level == $trunk_levels ? "clk_tap$index" : "clk_trunk_l${level}_$index"}]
                lappend next [list $child [buffer_chain $name $net $xy $child]]
                incr index
            }
        }
    }
    set nodes $next
    set step_x [expr {$step_x / 2}]
    set step_y [expr {$step_y / 2}]
}
set taps $nodes

# Every sink of clk moves to its nearest tap.
set root_input [[$block findInst clk_trunk_root] findITerm A]
set sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm getInst] ne [$root_input getInst]} { lappend sinks $iterm }
}
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    foreach tap $taps {
        lassign $tap xy net
        set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    $iterm disconnect
    $iterm connect $nearest
}

detailed_placement

# ---- Leaf trees -------------------------------------------------------------

# The fanout limit of the kit's Liberty is set on the design too, because the
# builder otherwise holds only the leaves to it and gave tap nets up to 11.
set_max_fanout $cluster_size [current_design]

# Trees behind the clock gates are built first. The tap trees then see the
# delay behind each gate and balance the gated branches against the rest.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $cluster_size \
    -max_skew $tree_max_skew -buf_list $tree_buffers -no_inverters
report_cts -out_file $stage_dir/gated_tree.rpt

set tree_nets [lmap tap $taps { [lindex $tap 1] getName }]
lappend tree_nets [[[$block findBTerm $search_clock] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cluster_size \
    -max_skew $tree_max_skew -buf_list $tree_buffers -no_inverters

report_cts -out_file $stage_dir/tree.rpt

# ---- Tap balance ------------------------------------------------------------

# Every leaf tree is balanced within itself, but the taps differ in load. An
# early tap gets buffers in front of it until its mean arrival at the slow
# corner is within one buffer of the latest tap's.
set_propagated_clock [all_clocks]

proc mean_arrival {net} {
    set times {}
    foreach pin [clock_sinks $net] {
        set time [clock_arrival $pin slow]
        if {$time ne ""} { lappend times $time }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set tap_names [lmap tap $taps { regsub {_net$} [[lindex $tap 1] getName] "" }]
set pad_step $pad_step_guess
set padded 0
for {set round 1} {$round <= $pad_rounds} {incr round} {
    estimate_parasitics -placement
    foreach name $tap_names {
        set arrival($name) [mean_arrival [[[$block findInst $name] findITerm X] getNet]]
    }
    if {$round > 1 && $added} {
        set gain 0.0
        foreach name $tap_names { set gain [expr {$gain + $arrival($name) - $before($name)}] }
        set pad_step [expr {$gain / $added}]
    }
    set latest [tcl::mathfunc::max {*}[lmap name $tap_names { set arrival($name) }]]
    set added 0
    foreach name $tap_names {
        set before($name) $arrival($name)
        set count [expr {int(($latest - $arrival($name)) / $pad_step)}]
        set tap [$block findInst $name]
        lassign [$tap getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $name/A] \
                -location [list [to_um $x] [to_um $y]] -buffer_name ${name}_pad -net_name ${name}_pad_net
        }
        incr added $count
    }
    puts [format "tap balance round %d: latest tap %.3f ns, %d buffers added at %.3f ns each" \
        $round $latest $added $pad_step]
    incr padded $added
    if {!$added} break
    detailed_placement
}

# ---- SRAM clock pins on the register tree -----------------------------------

# Each SRAM is hung on the parent of the nearest leaf buffer of the ungated
# tree, through a buffer of the leaf's own size, so that it is clocked with
# the flops around its pins. The parent must have room under the fanout limit.
set ungated {}
set nets [list $core_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend ungated $inst
                lappend next [[$inst findITerm X] getNet]
            }
        }
    }
    set nets $next
}
set leaves {}
foreach inst $ungated {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}

proc load_count {net} {
    llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
}

set macro_pins {}
foreach iterm $macro_clock_pins { dict lappend macro_pins [$iterm getInst] $iterm }
dict for {macro pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set pin_x [to_um $pin_x]
    set pin_y [to_um $pin_y]
    set ranked {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        lappend ranked [list [expr {abs([to_um $x] - $pin_x) + abs([to_um $y] - $pin_y)}] $leaf]
    }
    set chosen ""
    foreach entry [lsort -real -index 0 $ranked] {
        set leaf [lindex $entry 1]
        set parent [[$leaf findITerm A] getNet]
        if {[load_count $parent] < $cluster_size} {
            set chosen $leaf
            break
        }
    }
    if {$chosen eq ""} { error "no leaf of the clk tree has room for [$macro getName]" }
    set name clk_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
    set output_net [trunk_buffer $name [[$chosen getMaster] getName] $parent $pin_x $pin_y]
    foreach iterm $pins { $iterm connect $output_net }
}

detailed_placement

# ---- Timing after the tree --------------------------------------------------

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/before_repair.rpt
report_worst_slack -min >> $stage_dir/before_repair.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/before_repair.rpt

# The kit's SRAMs ask for up to 1 ns of hold on their inputs at the slow
# corner, and a margin of 0.1 ns keeps them met once the wires are extracted.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# ---- Results ----------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -scenes slow > $stage_dir/latency.rpt
report_clock_latency -scenes fast >> $stage_dir/latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

set report [open $stage_dir/summary.rpt w]
puts $report "tap pad buffers $padded"
foreach scene {slow fast} {
    foreach {side check} {max setup min hold} {
        with_output_to_variable table { report_checks -scenes $scene -path_delay $side -format slack_only }
        puts $report "\n$check at the $scene corner\n$table"
    }
}
with_output_to_variable area { report_design_area }
puts $report $area
close $report

write_db  $stage_dir/cts.odb
write_def $stage_dir/cts.def
