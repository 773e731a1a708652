#------------------------------------------------------------------------------
# pins.tcl
# Port placement by edge and interface
#------------------------------------------------------------------------------

# Ports in the given order along one edge, from a start coordinate in steps
# of the pin pitch. West and east edges count upwards, north and south
# eastwards.
proc place_pin_row {ports edge start} {
    global die_width die_height pin_pitch pin_layer_ew pin_layer_ns
    set position $start
    foreach port $ports {
        switch $edge {
            west  { set layer $pin_layer_ew; set xy [list 0 $position] }
            east  { set layer $pin_layer_ew; set xy [list $die_width $position] }
            south { set layer $pin_layer_ns; set xy [list $position 0] }
            north { set layer $pin_layer_ns; set xy [list $position $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $xy -force_to_die_boundary
        set position [expr {$position + $pin_pitch}]
    }
    return $position
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

proc centred_start {ports centre} {
    global pin_pitch
    expr {$centre - $pin_pitch * ([llength $ports] - 1) / 2.0}
}

# ---- West edge --------------------------------------------------------------

# The SAD stream lies beside the lane band, between the two bank rows.
set sad_ports [list sad_valid sad_ready {*}[bus sad_data 128]]
set band_top  [lindex [bbox_um [macro_instance u_grid_bank0]] 1]
set band_low  [lindex [bbox_um [macro_instance u_grid_bank2]] 3]
place_pin_row $sad_ports west [centred_start $sad_ports [expr {($band_top + $band_low) / 2.0}]]

# The command stream and the motion-search clock and reset lie below the
# macros and above the keep-out.
set cmd_ports    [list ms_clk ms_rst_n cmd_valid cmd_ready {*}[bus cmd_data 64]]
set column_low   [lindex [bbox_um [macro_instance u_strip_columns]] 1]
place_pin_row $cmd_ports west [centred_start $cmd_ports [expr {($column_low + $keepout) / 2.0}]]

# ---- East edge --------------------------------------------------------------

# The decision stream stays below the upper third, which is left free for
# the collocated pins of the late revision.
set dec_ports [list dec_valid dec_ready {*}[bus dec_data 64]]
place_pin_row $dec_ports east [centred_start $dec_ports [expr {$decision_centre * $die_height}]]

# ---- North edge -------------------------------------------------------------

set col_ports [list col_valid col_ready {*}[bus col_data 32]]
place_pin_row $col_ports north \
    [expr {$die_width - $corner_clearance - $pin_pitch * ([llength $col_ports] - 1)}]

# ---- South edge -------------------------------------------------------------

# The core clock enters in the gap between the two south macros, with its
# reset and the scan ports on either side.
set gap_west  [lindex [bbox_um [macro_instance u_strip_rows]] 2]
set gap_east  [lindex [bbox_um [macro_instance u_decision_queue]] 0]
set south_ports [list scan_en test_mode {*}[bus scan_in 8] clk rst_n {*}[bus scan_out 8]]
set clock_index [lsearch $south_ports clk]
place_pin_row $south_ports south \
    [expr {($gap_west + $gap_east) / 2.0 - $clock_index * $pin_pitch}]
