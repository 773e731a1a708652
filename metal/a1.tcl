#------------------------------------------------------------------------------
# a1.tcl
# Metal-only revision A1: the header's chained flag, built from spares
#------------------------------------------------------------------------------

# The A0 netlist writes the header's low half through the enabled register
# u_cu_tree.u_writer.queue_a_wdata[27], whose next state is 0 while a
# header's low half is written. A1 takes the neighbour unit's chaining
# register in that case, with four spares of the cluster nearest the
# register:
#
#   header       = NOR2(word_kind[0], word_kind[1])
#   header_on_n  = NAND2(write_on, header)      write_on: next state of
#   header_low   = NOR2(write_state[0],         queue_a_we, high while a
#                       header_on_n)            word's half is written
#   word27       = MUX2(next_a0, chained, header_low)  -> the register's D
#
# write_on with write_state[0] at 0 is the low half written. Every net is
# taken from a register's pin, since repair renames and inverts the nets
# between registers. No cell is added, removed, moved or resized: the
# spares' inputs leave their ties, and only the nets whose pins changed are
# routed again, on the layers that metal_layers names.

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/query.tcl
source metal/settings.tcl

set out_dir    $::env(METAL_DIR)
set stage_dir  $out_dir/route
file mkdir $stage_dir

source flow/corners.tcl
read_db $::env(METAL_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names of the layout escape the brackets of bus bits.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc need_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} { error "A0 has no instance $name" }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driver"
}

proc pin_net {name pin} {
    set net [[[need_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is not connected" }
    return $net
}

# ---- The A0 logic -----------------------------------------------------------

set register   [need_inst {u_cu_tree.u_writer.queue_a_wdata[27]$_DFFE_PP_}]
set next_a0    [[$register findITerm D] getNet]
set write_on   [pin_net {u_cu_tree.u_writer.queue_a_we$_DFF_PP0_} D]
set state0     [pin_net {u_cu_tree.u_writer.write_state[0]$_DFFE_PP0P_} Q]
set kind0      [pin_net {u_cu_tree.u_writer.word_kind[0]$_DFFE_PP0P_} Q]
set kind1      [pin_net {u_cu_tree.u_writer.word_kind[1]$_DFFE_PP0P_} Q]
set chained    [pin_net {u_merge.u_neighbour.chained$_DFF_PP0_} Q]
set cells_before [llength [$block getInsts]]

# ---- Spares -----------------------------------------------------------------

# The nearest cluster, by its NAND2, whose spares of the four kinds are all
# unused (every input on a tie)
proc on_tie {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set master [[[driver_of $net] getInst] getMaster]
        if {![string match sg13g2_tie* [$master getName]]} { return 0 }
    }
    return 1
}

lassign [bbox_um $register] rx0 ry0 rx1 ry1
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_nand2_1_0$} [$inst getName] -> cluster]} continue
    set picks [list ${cluster}_nor2_1_0 ${cluster}_nand2_1_0 ${cluster}_nor2_1_1 ${cluster}_mux2_1_0]
    set free 1
    foreach name $picks {
        set spare [$block findInst $name]
        if {$spare eq "NULL" || ![on_tie $spare]} { set free 0 }
    }
    if {!$free} continue
    lassign [bbox_um $inst] x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1 - $rx0 - $rx1) / 2) + abs(($y0 + $y1 - $ry0 - $ry1) / 2)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $picks] }
}
if {$best eq ""} { error "no cluster has the four spares free" }
lassign $best distance picks
lassign $picks nor_header nand nor_low mux
puts [format "spares: %s, %.1f um from the register" [join $picks {, }] $distance]

# ---- Connections ------------------------------------------------------------

# The global router follows the edits from here on.
source $rc_script
set_routing_layers -signal $metal_layers -clock $clock_layers
global_route -start_incremental

# Nets that lose a pin lose their wires and are routed again whole; nets that
# only gain a pin keep their wires, and the router adds the branch.
set touched [dict create]
set stripped [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
proc strip {net} {
    global stripped
    if {$net ne "NULL"} { dict set stripped [$net getName] $net }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

# Connect a spare's pin, first taking it off its tie
proc hook {inst_name pin net} {
    set inst [need_inst $inst_name]
    set iterm [$inst findITerm $pin]
    strip [$iterm getNet]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    touch $net
    $inst setDoNotTouch 1
}

set header      [new_net a1_header]
set header_on_n [new_net a1_header_on_n]
set header_low  [new_net a1_header_low]
set word27      [new_net a1_word27]

hook $nor_header A  $kind0
hook $nor_header B  $kind1
hook $nor_header Y  $header
hook $nand       A  $write_on
hook $nand       B  $header
hook $nand       Y  $header_on_n
hook $nor_low    A  $state0
hook $nor_low    B  $header_on_n
hook $nor_low    Y  $header_low
hook $mux        A0 $next_a0
hook $mux        A1 $chained
hook $mux        S  $header_low
hook $mux        X  $word27

# The register may be kept from repair (the ECO revision keeps its cells);
# its mark is lifted for the rewiring and set again.
set kept [$register isDoNotTouch]
$register setDoNotTouch 0
set d_pin [$register findITerm D]
strip [$d_pin getNet]
$d_pin disconnect
$d_pin connect $word27
$register setDoNotTouch $kept

# ---- Routing ----------------------------------------------------------------

# Only the touched nets lose their wires, and are routed globally on the
# revision's layers. The detailed router takes the whole design's layers
# (limited there, it routes every net again on those alone) and follows
# these nets' guides.
set rerouted [dict keys $touched]
dict for {name net} $stripped {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# No cell may come or go: the router's antenna repair would add diodes.
if {[llength [$block getInsts]] != $cells_before} {
    error "the routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# ---- Results ----------------------------------------------------------------

write_db  $stage_dir/route.odb
write_def $stage_dir/route.def

set channel [open $stage_dir/spares_used.txt w]
puts $channel [join $picks " "]
close $channel

set report [open $stage_dir/summary.rpt w]
puts $report "metal-only revision A1 on $::env(METAL_BASE_DB)"
puts $report "spares used: [join $picks {, }]"
puts $report "nets with changed pins ([llength $rerouted]): [join [lsort $rerouted] {, }]"
puts $report "of these, routed again whole: [join [lsort [dict keys $stripped]] {, }]"
puts $report "layers allowed: [join $metal_masks {, }]"
close $report
set channel [open $stage_dir/summary.rpt]
puts [read $channel]
close $channel
