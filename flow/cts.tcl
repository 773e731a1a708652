#------------------------------------------------------------------------------
# cts.tcl
# Clock trunk, leaf trees and post-tree timing repair
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/place.tcl
source flow/query.tcl
source tools/cts_hook.tcl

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

# Registers that the data outputs of an SRAM reach through at most depth
# cells of logic
proc capture_registers {macro depth} {
    set found {}
    set seen {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[dict exists $seen [$inst getName]]} continue
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set seen [$inst getName] 1
                        lappend found $inst
                    }
                    continue
                }
                dict set seen [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

# An SRAM that macro_tap_groups names shares one tap with the registers that
# capture its reads, so that their clock paths part only below that tap.
set forced_tap {}
set group_tap {}
if {[info exists macro_tap_groups]} {
    foreach prefix $macro_tap_groups {
        set macro ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} { set macro $inst }
        }
        if {$macro eq ""} { error "no SRAM instance under $prefix for a tap group" }
        set pins [lsearch -all -inline -exact -index 0 [lmap iterm $macro_clock_pins { list [$iterm getInst] $iterm }] $macro]
        lassign [[lindex $pins 0 1] getAvgXY] found x y
        set x [to_um $x]
        set y [to_um $y]
        set best ""
        foreach tap $taps {
            lassign $tap xy net
            set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $net
            }
        }
        dict set group_tap $prefix $nearest
        foreach inst [capture_registers $macro $capture_depth] { dict set forced_tap [$inst getName] $nearest }
        puts "tap group $prefix: [$nearest getName], [llength [capture_registers $macro $capture_depth]] read-capture registers"
    }
}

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
    if {[dict exists $forced_tap [[$iterm getInst] getName]]} {
        set nearest [dict get $forced_tap [[$iterm getInst] getName]]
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
# The slew that the builder aims at on the register clock pins is the
# clock paths' transition limit, set in this session only.
if {$tree_max_slew > 0} { set_max_transition -clock_path $tree_max_slew [all_clocks] }
set tree_options [list -sink_clustering_size $cluster_size -buf_list $tree_buffers \
    {*}[tool_tree_options $tree_max_skew]]
if {$tree_leaf_buffer ne ""} { lappend tree_options -sink_clustering_buffer $tree_leaf_buffer }
if {$tree_inner_buffer ne ""} { lappend tree_options -tree_buf $tree_inner_buffer }
set tree_nets [lmap tap $taps { [lindex $tap 1] getName }]
lappend tree_nets [[[$block findBTerm $search_clock] getNet] getName]
if {$tree_gated_first} {
    clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
    report_cts -out_file $stage_dir/gated_tree.rpt
    # The tap trees' builder balanced the gated branches by taking every
    # buffer behind the gates to sg13g2_buf_16, outside the list it was
    # given; the gated trees are kept as built instead.
    set gated_cells 0
    foreach net_name $gated_nets {
        set nets [list [$block findNet $net_name]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                        $inst setDoNotTouch 1
                        incr gated_cells
                        lappend next [[$inst findITerm X] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    puts "buffers behind the clock gates kept: $gated_cells"
    clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options
} else {
    clock_tree_synthesis -clk_nets [concat $gated_nets $tree_nets] {*}$tree_options
}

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

# Each SRAM is first hung on the parent of the nearest leaf buffer of the
# ungated tree, through a buffer, so that it is clocked with the flops around
# its pins. Its paths are timed from there, and the clock plan below then
# moves its clock pins earlier.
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
set macro_buffers {}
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
    set output_net [trunk_buffer $name $macro_clock_cell $parent $pin_x $pin_y]
    foreach iterm $pins { $iterm connect $output_net }
    dict set macro_buffers $macro $name
}

detailed_placement

# ---- Macro clock plan -------------------------------------------------------

# An SRAM asks for up to about 0.85 ns of input hold at the slow corner, and
# its read data reach the capture registers late in the cycle. Both gain when
# its clock pins are reached before the registers that write and read it;
# what that costs is setup into the SRAM (about 5 ns to spare), hold out of
# it (about 2 ns) and skew. Each SRAM's clock is therefore made earlier by the
# least of these allowances:
#   setup into the SRAM at the slow corner, less macro_input_setup_keep;
#   hold out of it at the slow and fast corners, less macro_output_hold_keep;
#   the skew budget: no earlier than the domain's latest register at the slow
#   corner less macro_skew_budget.
# It is then hung on the net of the ungated tree whose arrival, with a buffer
# of its own, comes nearest that target.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

proc worst_check {args} {
    with_output_to_variable text { report_checks {*}$args -format end }
    set worst ""
    foreach {- slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc clock_pins_of {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_register_clock] && [clock_arrival $pin slow] ne ""} { lappend found $pin }
    }
    return $found
}

proc data_inputs_of {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_register_clock]} continue
        lappend found $pin
    }
    return $found
}

proc register_arrivals {scene} {
    global core_clock
    lmap pin [all_registers -clock [get_clocks $core_clock] -clock_pins] {
        set time [clock_arrival $pin $scene $core_clock]
        if {$time eq ""} continue
        set time
    }
}

set slow_registers [register_arrivals slow]
set latest_register [tcl::mathfunc::max {*}$slow_registers]
set mean_register [expr {[tcl::mathop::+ {*}$slow_registers] / [llength $slow_registers]}]
set earliest_allowed [expr {$latest_register - $macro_skew_budget}]

set plan {}
dict for {macro name} $macro_buffers {
    set clocks [clock_pins_of $macro]
    set inputs [data_inputs_of $macro]
    set first_arrival [tcl::mathfunc::max {*}[lmap pin $clocks { clock_arrival $pin slow $core_clock }]]
    set setup_in [worst_check -scenes slow -path_delay max -to $inputs]
    set hold_in [tcl::mathfunc::min [worst_check -scenes slow -path_delay min -to $inputs] \
                                    [worst_check -scenes fast -path_delay min -to $inputs]]
    set setup_out [worst_check -scenes slow -path_delay max -from $clocks]
    set hold_out [tcl::mathfunc::min [worst_check -scenes slow -path_delay min -from $clocks] \
                                     [worst_check -scenes fast -path_delay min -from $clocks]]
    # An SRAM that macro_skew_budgets names gets a budget of its own.
    set earliest $earliest_allowed
    if {[info exists macro_skew_budgets]} {
        foreach {prefix budget} $macro_skew_budgets {
            if {[string match $prefix.* [$macro getName]]} { set earliest [expr {$latest_register - $budget}] }
        }
    }
    set allowances [list [expr {$setup_in - $macro_input_setup_keep}] \
                         [expr {$hold_out - $macro_output_hold_keep}] \
                         [expr {$first_arrival - $earliest}]]
    set earlier [expr {max(0.0, [tcl::mathfunc::min {*}$allowances])}]
    dict set plan $macro [list $first_arrival [expr {$first_arrival - $earlier}] $setup_in $hold_in $setup_out $hold_out]
}

# Nets of the ungated clk tree with their arrival at the slow corner, the
# place of their driver and room under the fanout limit
proc tree_nets {{root ""}} {
    global core_net core_clock cluster_size
    set found {}
    set nets [list [expr {$root eq "" ? $core_net : $root}]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                if {[string match clk_macro_* [$inst getName]]} continue
                set output [$inst findITerm X]
                set out_net [$output getNet]
                lappend next $out_net
                if {[load_count $out_net] >= $cluster_size} continue
                set time [clock_arrival [sta::db_to_sta_pin $output] slow $core_clock]
                if {$time eq ""} continue
                lassign [$inst getLocation] x y
                lappend found [list $out_net $time [to_um $x] [to_um $y]]
            }
        }
        set nets $next
    }
    return $found
}

set plan_report {}
dict for {macro entry} $plan {
    lassign $entry first_time target setup_in hold_in setup_out hold_out
    set name [dict get $macro_buffers $macro]
    set buffer [$block findInst $name]
    set pins [dict get $macro_pins $macro]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set pin_x [to_um $pin_x]
    set pin_y [to_um $pin_y]
    # The buffer's own delay and the wire to the pins, as measured on the
    # first hook-up
    set input_net [[$buffer findITerm A] getNet]
    set input_time [clock_arrival [sta::db_to_sta_pin [$buffer findITerm A]] slow $core_clock]
    set own_delay [expr {$first_time - $input_time}]
    set ranked {}
    # An SRAM of a tap group hangs only on its tap's tree.
    set root ""
    dict for {prefix tap_net} $group_tap {
        if {[string match $prefix.* [$macro getName]]} { set root $tap_net }
    }
    foreach candidate [tree_nets $root] {
        lassign $candidate net time x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $macro_search_radius} continue
        set guess [expr {$time + $own_delay + $macro_wire_delay * $distance / 100.0}]
        lappend ranked [list [expr {abs($guess - $target)}] $net $x $y]
    }
    set best [list [expr {abs($first_time - $target)}] $input_net [lindex [$buffer getLocation] 0] [lindex [$buffer getLocation] 1] $first_time]
    if {$root ne ""} { lset best 0 1e9 }
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_candidates - 1}]] {
        lassign $candidate - net x y
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        # The buffer goes a third of the way from the net's driver to the pins
        set bx [expr {$x + ($pin_x - $x) / 3.0}]
        set by [expr {$y + ($pin_y - $y) / 3.0}]
        lassign [clear_spot $bx $by] bx by
        $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($by * $dbu)}]
        estimate_parasitics -placement
        set time [tcl::mathfunc::max {*}[lmap pin [clock_pins_of $macro] { clock_arrival $pin slow $core_clock }]]
        if {abs($time - $target) < [lindex $best 0]} {
            set best [list [expr {abs($time - $target)}] $net {*}[$buffer getLocation] $time]
        }
    }
    lassign $best error net bx by time
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation $bx $by
    lappend plan_report [list [$macro getName] $first_time $target $time [$net getName] $setup_in $hold_in $setup_out $hold_out]
}

detailed_placement
estimate_parasitics -placement

set channel [open $stage_dir/macro_clock.rpt w]
puts $channel [format "registers of clk at the slow corner: mean %.3f ns, latest %.3f ns; skew budget %.3f ns, earliest macro arrival allowed %.3f ns" \
    $mean_register $latest_register $macro_skew_budget $earliest_allowed]
puts $channel [format "%-36s %8s %8s %8s %8s  %-34s %8s %8s %8s %8s" macro first target placed final net \
    setup_in hold_in setup_out hold_out]
foreach entry $plan_report {
    lassign $entry macro first_time target time net setup_in hold_in setup_out hold_out
    set final [tcl::mathfunc::max {*}[lmap pin [clock_pins_of [$block findInst $macro]] { clock_arrival $pin slow $core_clock }]]
    puts $channel [format "%-36s %8.3f %8.3f %8.3f %8.3f  %-34s %8.3f %8.3f %8.3f %8.3f" $macro $first_time $target $time $final $net \
        $setup_in $hold_in $setup_out $hold_out]
}
close $channel

# ---- Read-capture registers ---------------------------------------------------

# The registers that capture an SRAM's read data may be clocked later than
# the other sinks of their leaves, which moves slack from the SRAM's read to
# the paths out of those registers. For each SRAM that capture_delay_macros
# names, the registers that its data outputs reach through at most
# capture_depth cells of logic get capture_delay_cell buffers in front of
# their clock pins, one leaf net at a time, while their mean arrival at the
# slow corner lies more than half a buffer before the target: the domain's
# latest register less capture_latest_keep. A buffer that takes them past
# the latest register is taken out again, so skew does not grow.
if {[info exists capture_delay_macros] && [llength $capture_delay_macros]} {

    estimate_parasitics -placement
    set capture_target [expr {[tcl::mathfunc::max {*}[register_arrivals slow]] - $capture_latest_keep}]
    set capture_report {}
    set capture_added 0
    foreach prefix $capture_delay_macros {
        set macro ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} { set macro $inst }
        }
        if {$macro eq ""} { error "no SRAM instance under $prefix for the read-capture delay" }
        set registers [capture_registers $macro $capture_depth]
        if {![llength $registers]} { error "no read-capture register found for [$macro getName]" }
        # Clock pins by leaf net
        set by_net {}
        foreach inst $registers {
            set clock_iterm [$inst findITerm CLK]
            dict lappend by_net [[$clock_iterm getNet] getName] $clock_iterm
        }
        set index 0
        dict for {net_name iterms} $by_net {
            set pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]
            set capture_before [expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin slow $core_clock }]] / [llength $pins]}]
            set capture_arrival $capture_before
            set step $capture_step_guess
            set count 0
            lassign [[[lindex $iterms 0] getInst] getLocation] x y
            while {$capture_arrival < $capture_target - $step / 2.0 && $count < $capture_max_buffers} {
                set name capture_[regsub -all {[^A-Za-z0-9]+} $prefix _]_${index}_$count
                set input_net [[lindex $iterms 0] getNet]
                insert_buffer -buffer_cell $capture_delay_cell \
                    -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }] \
                    -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name ${name}_net
                estimate_parasitics -placement
                set capture_last $capture_arrival
                set capture_arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin slow $core_clock }]] / [llength $pins]}]
                # A buffer that takes the registers past the domain's latest
                # register would widen the skew: it is taken out again.
                if {$capture_arrival > $capture_target + $capture_latest_keep} {
                    set output_net [[lindex $iterms 0] getNet]
                    set buffer [[$output_net getFirstOutput] getInst]
                    foreach iterm $iterms {
                        $iterm disconnect
                        $iterm connect $input_net
                    }
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $output_net
                    estimate_parasitics -placement
                    set capture_arrival $capture_last
                    break
                }
                set step [expr {max(0.02, $capture_arrival - $capture_last)}]
                incr count
            }
            lappend capture_report [list [$macro getName] $net_name [llength $pins] $capture_before $capture_arrival $count]
            incr capture_added $count
            incr index
        }
    }
    detailed_placement
    set channel [open $stage_dir/capture_delay.rpt w]
    puts $channel [format "read-capture registers: target %.3f ns at the slow corner (latest register less %.3f ns), %d buffers" \
        $capture_target $capture_latest_keep $capture_added]
    puts $channel [format "%-36s %-40s %5s %8s %8s %7s" macro "leaf net" regs before after buffers]
    foreach entry $capture_report {
        puts $channel [format "%-36s %-40s %5d %8.3f %8.3f %7d" {*}$entry]
    }
    close $channel
}

# ---- Scan chains after the tree ---------------------------------------------

source flow/scan_restitch.tcl
detailed_placement

# ---- Tree kept through repair -----------------------------------------------

# Timing repair sizes every cell it may for slack, and took the tree's leaf
# buffers from the sizes the builder chose to sg13g2_buf_16. Every cell of
# the clock networks is kept as built from here on.
set clock_cells {}
set nets [list $core_net [[$block findBTerm $search_clock] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend clock_cells $inst
                lappend next [[$inst findITerm X] getNet]
            } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend clock_cells $inst
                lappend next [[$inst findITerm GCLK] getNet]
            }
        }
    }
    set nets $next
}
foreach inst $clock_cells { $inst setDoNotTouch 1 }
puts "clock cells kept through repair: [llength $clock_cells]"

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
if {$cts_hold_margin ne ""} { repair_timing -hold -hold_margin $cts_hold_margin }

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
