#------------------------------------------------------------------------------
# clock_tree_dump.tcl
# Cells, places and arrivals of the clk tree as CSV
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/query.tcl

set views_dir   $::env(TREE_VIEWS)
set out_file    [file normalize $::env(TREE_OUT)]
file delete $out_file

# ---- Design -----------------------------------------------------------------

source flow/corners.tcl
read_db $::env(TREE_DB)
foreach corner {slow fast} { read_spef -corner $corner $views_dir/partition_engine_$corner.spef }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc centre_um {inst} {
    lassign [bbox_um $inst] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc box_um {box} {
    list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

# ---- Walk of clk ------------------------------------------------------------

# Buffers and clock gates are clock cells, every other load is a sink. Each
# entry holds the cell, its output pin, its driver and its depth below the
# port.
set port       [$block findBTerm $core_clock]
set port_box   [box_um [[lindex [$port getBPins] 0] getBBox]]
lassign $port_box px0 py0 px1 py1
set port_xy    [list [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]

set cells       {}
set sinks       0
set leaf_sinks  {}
set nets        [list [list [$port getNet] $core_clock $port_xy 0]]
while {[llength $nets]} {
    set next {}
    foreach entry $nets {
        lassign $entry net driver driver_xy depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [$inst findITerm X]
            } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                incr sinks
                dict incr leaf_sinks $driver
                continue
            }
            set xy [centre_um $inst]
            lappend cells [list $inst $output $driver $driver_xy [expr {$depth + 1}]]
            lappend next [list [$output getNet] [$inst getName] $xy [expr {$depth + 1}]]
        }
    }
    set nets $next
}

# ---- Kinds ------------------------------------------------------------------

# A buffer that drives a sink directly is a leaf, else an inner node. The
# repeaters of a trunk branch that ends on a tap are trunk cells too.
proc cell_kind {name master} {
    global leaf_sinks
    if {$master eq "sg13g2_slgcp_1"}                   { return gate }
    if {[string match clk_macro_* $name]}              { return macro_buffer }
    if {[regexp {^clk_tap[0-9]+_pad} $name]}           { return pad }
    if {[regexp {^clk_tap[0-9]+$} $name]}              { return tap }
    if {[string match clk_trunk_* $name] || [string match clk_tap*_repeater* $name]} { return trunk }
    if {[dict exists $leaf_sinks $name]}               { return leaf }
    return inner
}

# ---- Rows -------------------------------------------------------------------

set rows {}
set counts {}
set missing {}
foreach entry $cells {
    lassign $entry inst output driver driver_xy depth
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [cell_kind $name $master]
    set arrival [clock_arrival [sta::db_to_sta_pin $output] slow $core_clock]
    if {$arrival eq ""} {
        lappend missing $name
        continue
    }
    lassign [centre_um $inst] x y
    lassign $driver_xy dx dy
    lappend rows [format "cell,%s,%s,%s,%d,%.3f,%.3f,%s,%.3f,%.3f,%.4f,,,," \
        $name $master $kind $depth $x $y $driver $dx $dy $arrival]
    dict incr counts $kind
}
if {[llength $missing]} {
    error "no clk arrival at the slow corner on [llength $missing] clock cells, first [lrange $missing 0 4]"
}
if {![llength $rows]} { error "no clock cell found below $core_clock" }
foreach kind {tap macro_buffer} {
    if {![dict exists $counts $kind]} { error "the walk of $core_clock found no $kind cell" }
}

# SRAMs carry the name of their wrapper instance, less the generate scope and
# the macro cell.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set path [split [$inst getName] .]
    while {[llength $path] > 1 && [regexp {^(g_.*|u_macro)$} [lindex $path end]]} {
        set path [lrange $path 0 end-1]
    }
    lappend rows [format "sram,%s,%s,,,,,,,,,%.3f,%.3f,%.3f,%.3f" \
        [join $path .] [[$inst getMaster] getName] {*}[bbox_um $inst]]
}
lappend rows [format "port,%s,,,,%.3f,%.3f,,,,,%.3f,%.3f,%.3f,%.3f" $core_clock {*}$port_xy {*}$port_box]
lappend rows [format "die,%s,,,,,,,,,,%.3f,%.3f,%.3f,%.3f" $design_top {*}[box_um [$block getDieArea]]]

# ---- Output -----------------------------------------------------------------

# The file is written under a temporary name, so a failed run leaves none.
set channel [open $out_file.part w]
puts $channel "# Generated by scripts/clock_tree_dump.tcl from $::env(TREE_DB), slow corner arrivals in ns"
puts $channel "record,name,master,kind,depth,x,y,driver,driver_x,driver_y,arrival,x_min,y_min,x_max,y_max"
puts $channel [join $rows \n]
close $channel
file rename -force $out_file.part $out_file

dict for {kind count} $counts { puts [format "%-13s %5d" $kind $count] }
puts "clock sinks   [format %5d $sinks]"
puts "written       $out_file"
