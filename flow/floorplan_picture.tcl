#------------------------------------------------------------------------------
# floorplan_picture.tcl
# Annotated floorplan picture of a final DEF
#------------------------------------------------------------------------------

# The viewer runs with its window, drawn off screen, and would wait for input
# after an error, so every error ends the session.
if {[catch {

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/query.tcl

# The session ends with status 0 even after an error, so an old picture is
# removed first and a failed run leaves none behind.
set picture_file  [file normalize $::env(PICTURE_FILE)]
file delete $picture_file
set picture_width 1100
if {[info exists ::env(PICTURE_WIDTH)]} { set picture_width $::env(PICTURE_WIDTH) }
set picture_title ""
if {[info exists ::env(PICTURE_TITLE)]} { set picture_title $::env(PICTURE_TITLE) }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [to_um [$die dx]]
set die_height  [to_um [$die dy]]

# ---- Interfaces -------------------------------------------------------------

# Port patterns of each pin group. Groups that meet on one edge share a mark.
set pin_groups {
    sad_     {sad_*}
    cmd_     {cmd_*}
    ms_clk   {ms_clk ms_rst_n}
    col_     {col_*}
    dec_     {dec_*}
    clk      {clk rst_n}
    scan     {scan_* test_mode}
}
set group_merge_distance 40.0

# ---- Display ----------------------------------------------------------------

gui::set_display_controls "Nets/*"                 visible false
gui::set_display_controls "Instances/Physical/*"   visible false
gui::set_display_controls "Misc/Instances/Names"   visible false
gui::set_display_controls "Misc/Instances/Pins"    visible false
gui::set_display_controls "Misc/Scale bar"         visible false

set margin_x    260.0
set margin_y    150.0
set area        [list -$margin_x -$margin_y [expr {$die_width + $margin_x}] [expr {$die_height + $margin_y}]]
set resolution  [expr {($die_width + 2 * $margin_x) / $picture_width}]

# ---- Macros -----------------------------------------------------------------

# A macro is labelled with the instance of its SRAM wrapper, which is its own
# path less the generate scope and the macro cell.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set path [split [$inst getName] .]
    while {[llength $path] > 1 && [regexp {^(g_.*|u_macro)$} [lindex $path end]]} {
        set path [lrange $path 0 end-1]
    }
    set name [join $path .]
    lassign [bbox_um $inst] x0 y0 x1 y1
    dict set macros $name [list $x0 $y0 $x1 $y1]
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center \
        -color black -size 16 $name
}
puts "macros: [dict size $macros]"

# ---- Keep-out ---------------------------------------------------------------

# The keep-out is the hard placement blockage at the die's origin.
set keepout {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
        set keepout [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
}
if {$keepout eq ""} { error "no placement blockage at the die's origin" }
lassign $keepout x0 y0 x1 y1
gui::add_ruler $x0 $y1 $x1 $y1 "" "" 1
gui::add_ruler $x1 $y0 $x1 $y1 "" "" 1
add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 + 15}]] -anchor center \
    -color white -size 16 "keep-out"
add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 - 25}]] -anchor center \
    -color white -size 12 "fuse bank"

# ---- Lane band and bank channel ---------------------------------------------

# The lane band lies between the north grid banks and the south ones, and the
# bank channel between the two bank columns.
set banks {}
dict for {name box} $macros {
    if {[string match *grid_bank* $name]} { lappend banks $box }
}
if {[llength $banks] != 4} { error "expected four grid banks, found [llength $banks]" }
set banks [lsort -real -index 1 $banks]
set south [lrange $banks 0 1]
set north [lrange $banks 2 3]
set band_bottom [tcl::mathfunc::max {*}[lmap box $south { lindex $box 3 }]]
set band_top    [tcl::mathfunc::min {*}[lmap box $north { lindex $box 1 }]]
set west        [lsort -real -index 0 $north]
set band_x      [expr {[lindex $west 0 0] + 60}]
gui::add_ruler $band_x $band_bottom $band_x $band_top "" "" 1
add_label -position [list [lindex $west 0 2] [expr {($band_bottom + $band_top) / 2}]] -anchor center \
    -color white -size 16 "lane band"

set channel {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { set channel [$blockage getBBox] }
}
if {$channel eq ""} { error "no soft placement blockage in the bank channel" }
set channel_x0  [to_um [$channel xMin]]
set channel_x1  [to_um [$channel xMax]]
set channel_y   [to_um [expr {[$channel yMin] + 0.75 * [$channel getDY]}]]
gui::add_ruler $channel_x0 $channel_y $channel_x1 $channel_y "" "" 1
set x [expr {($channel_x0 + $channel_x1) / 2}]
add_label -position [list $x [expr {$channel_y - 15}]] -anchor "top center" -color white -size 12 "bank"
add_label -position [list $x [expr {$channel_y - 15 - 18 * $resolution}]] -anchor "top center" -color white -size 12 "channel"
puts [format "lane band: y %.2f to %.2f um, bank channel: x %.2f to %.2f um" \
    $band_bottom $band_top $channel_x0 $channel_x1]

# ---- Pins -------------------------------------------------------------------

# Each port goes to its group and to the edge that its pin lies on, and each
# group to its span along that edge.
set spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set group ""
    foreach {name patterns} $pin_groups {
        foreach pattern $patterns {
            if {$group eq "" && [string match $pattern $port]} { set group $name }
        }
    }
    if {$group eq ""} { error "port $port is in no pin group" }
    set box [$bterm getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    set key [list $edge $group]
    if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] low high
        dict set spans $key [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
    } else {
        dict set spans $key [list $along $along]
    }
}

# Groups on one edge that lie closer than the merge distance share a mark.
set records {}
dict for {key span} $spans {
    lappend records [list {*}$key {*}$span]
}
set marks {}
foreach record [lsort -index 0 [lsort -real -index 2 $records]] {
    lassign $record edge group low high
    set last [lindex $marks end]
    if {$last ne "" && [lindex $last 0] eq $edge && $low - [lindex $last 3] < $group_merge_distance} {
        lassign $last - names first -
        lset marks end [list $edge [concat $names $group] $first [expr {max($high, [lindex $last 3])}]]
    } else {
        lappend marks [list $edge [list $group] $low $high]
    }
}

# A mark is a ruler along the edge outside the die, with its groups' names
# beside it.
set offset 25.0
set line    [expr {20 * $resolution}]
foreach mark $marks {
    lassign $mark edge names low high
    if {$high - $low < 4.0} {
        set low  [expr {$low - 2.0}]
        set high [expr {$high + 2.0}]
    }
    set middle [expr {($low + $high) / 2}]
    switch $edge {
        west {
            gui::add_ruler -$offset $low -$offset $high "" "" 1
            set x [expr {-$offset - 45}]
            set anchor "right center"
        }
        east {
            set x [expr {$die_width + $offset}]
            gui::add_ruler $x $low $x $high "" "" 1
            set x [expr {$die_width + $offset + 15}]
            set anchor "left center"
        }
        south {
            gui::add_ruler $low -$offset $high -$offset "" "" 1
            add_label -position [list $middle [expr {-$offset - 15}]] -anchor "top center" -color yellow -size 14 \
                [join $names ", "]
        }
        north {
            set y [expr {$die_height + $offset}]
            gui::add_ruler $low $y $high $y "" "" 1
            add_label -position [list $middle [expr {$y + 60}]] -anchor "bottom center" -color yellow -size 14 \
                [join $names ", "]
        }
    }

    # Names on a side edge are stacked, the highest group on top.
    if {$edge in {west east}} {
        set count [llength $names]
        for {set index 0} {$index < $count} {incr index} {
            set y [expr {$middle + ($index - ($count - 1) / 2.0) * $line}]
            add_label -position [list $x $y] -anchor $anchor -color yellow -size 14 [lindex $names $index]
        }
    }
    puts [format "pins: %-14s %-5s %8.2f to %8.2f um" [join $names ", "] $edge $low $high]
}

# ---- Picture ----------------------------------------------------------------

if {$picture_title ne ""} {
    add_label -position [list 0 [expr {$die_height + $margin_y - 10}]] -anchor "top left" -color white -size 16 $picture_title
}

save_image -area $area -resolution $resolution $picture_file
if {![file exists $picture_file]} { error "no picture was written to $picture_file" }

} message]} {
    puts "picture failed: $message"
    exit 1
}
exit
