#------------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, keep-out, pins, scan swap and grid
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/query.tcl

set build_dir  $::env(BUILD_DIR)
set stage_dir  $build_dir/floorplan
file mkdir $stage_dir

# ---- Design -----------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef { read_lef $lef }
read_liberty $slow_lib
foreach lib $sram_slow_lib { read_liberty $lib }
read_verilog $build_dir/synth/synth.v
link_design $design_top

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Outline ----------------------------------------------------------------

# Flops count at the area of their scan twins, since every flop is swapped
# before placement.
set twin        [dict create {*}$scan_twins]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin [$master getName]]} {
        set master [$db findMaster [dict get $twin [$master getName]]]
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core less the south-west keep-out holds the cells and macros at the
# target utilization. The height is found by bisection, then snapped to rows.
set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
    set height   [expr {($low + $high) / 2.0}]
    set width    [expr {$aspect_ratio * $height}]
    set keepout  [expr {$keepout_fraction * $width}]
    set usable   [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y) \
                        - ($keepout - $core_margin_x) * ($keepout - $core_margin_y)}]
    if {$usable < $needed_area} { set low $height } else { set high $height }
}
set rows         [expr {int(ceil(($high - 2 * $core_margin_y) / $row_height))}]
# A speed grade that must drop into another grade's place gives that
# grade's row count instead, so that the outline is the same.
if {[info exists outline_rows]} { set rows $outline_rows }
set die_height   [expr {$rows * $row_height + 2 * $core_margin_y}]
set sites        [expr {int(ceil(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width))}]
set die_width    [expr {$sites * $site_width + 2 * $core_margin_x}]
set keepout      [expr {ceil($keepout_fraction * $die_width / $site_width) * $site_width}]
set core_right   [expr {$die_width - $core_margin_x}]
set core_top     [expr {$die_height - $core_margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# The kit's default tracks miss the cell grid, so the signal layers get
# tracks on the site width and the Metal1 pitch.
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# ---- Macros -----------------------------------------------------------------

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

foreach {name orientation} $macro_orientation {
    set macro_inst($name) [macro_instance $name]
    lassign [master_size_um $macro_inst($name)] macro_width($name) macro_height($name)
}

# The column strip store is wider than bank 2 and is placed under it with the
# east edges in line, so the left banks are set in by the difference.
set west_x   [expr {$core_margin_x + max(0.0, $macro_width(u_strip_columns) - $macro_width(u_grid_bank2))}]
set east_x   [expr {$west_x + $macro_width(u_grid_bank0) + $bank_channel}]
set north_y  [expr {$core_top - max($macro_height(u_grid_bank0), $macro_height(u_grid_bank1))}]
set band_y   [expr {$north_y - $lane_band}]
set lower_y  [expr {$band_y - max($macro_height(u_grid_bank2), $macro_height(u_grid_bank3))}]

set location(u_grid_bank0)      [list $west_x $north_y]
set location(u_grid_bank1)      [list $east_x $north_y]
set location(u_grid_bank2)      [list $west_x $lower_y]
set location(u_grid_bank3)      [list $east_x $lower_y]
set location(u_strip_columns)   [list [expr {$west_x + $macro_width(u_grid_bank2) - $macro_width(u_strip_columns)}] \
                                      [expr {$lower_y - $stack_gap - $macro_height(u_strip_columns)}]]
set location(u_merge_cost)      [list $east_x [expr {$lower_y - $stack_gap - $macro_height(u_merge_cost)}]]
set location(u_motion_line)     [list [expr {$east_x + $macro_width(u_grid_bank1) + $motion_line_gap}] \
                                      [expr {$core_top - $macro_height(u_motion_line)}]]
set location(u_strip_rows)      [list [expr {$keepout + $macro_halo}] $core_margin_y]
set location(u_decision_queue)  [list [expr {$keepout + $macro_halo + $macro_width(u_strip_rows) + $clock_gap}] \
                                      $core_margin_y]

# The north row and the south row must fit beside the collocated pins and
# inside the core, or the floorplan is redesigned before placement.
set north_end [expr {[lindex $location(u_motion_line) 0] + $macro_width(u_motion_line)}]
if {$north_end > $die_width - $collocated_reserve} {
    error "north row ends at $north_end um, beyond the collocated pin corner of a $die_width um die"
}
set south_end [expr {[lindex $location(u_decision_queue) 0] + $macro_width(u_decision_queue)}]
if {$south_end > $core_right} {
    error "south row ends at $south_end um, beyond the core edge at $core_right um"
}
if {[lindex $location(u_strip_columns) 1] < $keepout + $macro_halo} {
    error "the west macro column reaches down into the keep-out"
}

foreach {name orientation} $macro_orientation {
    lassign $location($name) x y
    place_macro -macro_name [$macro_inst($name) getName] -orientation $orientation -exact \
        -location [list [snap $x $site_width] [snap $y 0.42]]
    $macro_inst($name) setPlacementStatus FIRM
}

# ---- Keep-out ---------------------------------------------------------------

# The fuse bank of the SoC sits in the south-west corner, so the keep-out
# takes no cell, signal wire or strap on any layer.
create_blockage -region [list 0 0 $keepout $keepout]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -layer [$layer getName] -region [list 0 0 $keepout $keepout]
    }
}

# ---- Halos, pin strips and channel ------------------------------------------

# Macros get a hard halo on the three closed sides. Along the pin edge a strip
# is held half empty for the read-capture flops and the hold buffers.
proc clipped_blockage {x0 y0 x1 y1 args} {
    global core_margin_x core_margin_y core_right core_top
    set x0 [expr {max($x0, $core_margin_x)}]
    set y0 [expr {max($y0, $core_margin_y)}]
    set x1 [expr {min($x1, $core_right)}]
    set y1 [expr {min($y1, $core_top)}]
    if {$x1 > $x0 && $y1 > $y0} { create_blockage -region [list $x0 $y0 $x1 $y1] {*}$args }
}

foreach {name orientation} $macro_orientation {
    lassign [bbox_um $macro_inst($name)] x0 y0 x1 y1
    set halo $macro_halo
    set depth $pin_strip_depth
    clipped_blockage [expr {$x0 - $halo}] $y0 $x0 $y1
    clipped_blockage $x1 $y0 [expr {$x1 + $halo}] $y1
    if {$orientation eq "R0"} {
        clipped_blockage [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]
        clipped_blockage $x0 [expr {$y0 - $depth}] $x1 $y0 -max_density $pin_strip_density
    } else {
        clipped_blockage [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0
        clipped_blockage $x0 $y1 $x1 [expr {$y1 + $depth}] -max_density $pin_strip_density
    }
}

# Vertical routes from the lane band cannot cross a macro, so the channel
# between the lower bank columns is kept free of cells by a soft blockage.
set channel_west    [lindex [bbox_um $macro_inst(u_grid_bank2)] 2]
set channel_east    [lindex [bbox_um $macro_inst(u_grid_bank3)] 0]
set band_bottom     [lindex [bbox_um $macro_inst(u_grid_bank2)] 3]
set channel_bottom [tcl::mathfunc::min \
    [lindex [bbox_um $macro_inst(u_strip_columns)] 1] [lindex [bbox_um $macro_inst(u_merge_cost)] 1]]
create_blockage -soft -region [list $channel_west $channel_bottom $channel_east $band_bottom]

# ---- Rows -------------------------------------------------------------------

# Rows beside a macro end at its halo, so that no rail is left in a sliver
# that no strap crosses. Above and below a macro one row is given up, since
# a rail on the macro's edge takes no via stack between its pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $row_clearance

# Rows under the keep-out are cut at its east edge, so no rail enters it.
set dbu [$block getDbUnitsPerMicron]
set keepout_dbu [expr {round($keepout * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} continue
    set row_site   [$row getSite]
    set pitch      [$row getSpacing]
    set start      [expr {int(ceil(double($keepout_dbu - [$box xMin]) / $pitch)) * $pitch + [$box xMin]}]
    set count      [expr {([$box xMax] - $start) / $pitch}]
    set name       [$row getName]
    set orient     [$row getOrient]
    set y          [$box yMin]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $row_site $start $y $orient HORIZONTAL $count $pitch
    }
}

# ---- Pins, scan flops and grid ----------------------------------------------

source flow/pins.tcl
source flow/scan_swap.tcl
source flow/pdn.tcl

# ---- Results ----------------------------------------------------------------

set usable [expr {($core_right - $core_margin_x) * ($core_top - $core_margin_y) \
                  - ($keepout - $core_margin_x) * ($keepout - $core_margin_y)}]
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "%-28s %12.1f um"  "die width"                  $die_width]
puts $report [format "%-28s %12.1f um"  "die height"                 $die_height]
puts $report [format "%-28s %12.1f um"  "keep-out side"              $keepout]
puts $report [format "%-28s %12.1f um2" "cell area with scan flops"  $cell_area]
puts $report [format "%-28s %12.1f um2" "macro area"                 $macro_area]
puts $report [format "%-28s %12.1f um2" "core less keep-out"         $usable]
puts $report [format "%-28s %12.1f %%"  "utilization" [expr {100 * ($cell_area + $macro_area) / $usable}]]
close $report

write_db  $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
