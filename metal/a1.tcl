#------------------------------------------------------------------------------
# a1.tcl
# Metal-only revision A1: the header's chained flag, built from spares
#------------------------------------------------------------------------------

# The A0 netlist writes the header's low half through the enabled register
# u_cu_tree.u_writer.queue_a_wdata[27], whose next state is 0 while a
# header's low half is written. A1 takes the neighbour unit's chaining
# register in that case, with three spares of the cluster nearest the
# register:
#
#   low          = NOR2(write_state[0], hold)     the low half written
#   header_low_n = NAND2(low, header)
#   word27       = MUX2(chained, next_a0, header_low_n)  -> the register's D
#
# header is A0's NOR2 of the two word_kind outputs. hold is the register's
# own enable term: its next state is an O21AI whose B1 is a NAND2 of the
# register's output and of the net on A1, which holds the register while it
# is 1. hold is 0 while either half of a word is written, and write_state[0]
# is 0 only for the low half. Every net is found from register pins and that
# structure, since repair renames and inverts the nets between registers. No
# cell is added, removed, moved or resized: the spares' inputs leave their
# ties, and only the nets whose pins changed are routed again, on the layers
# that metal_layers names.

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

proc input_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc pin_net {name pin} {
    input_net [need_inst $name] $pin
}

# ---- The A0 logic -----------------------------------------------------------

set register   [need_inst {u_cu_tree.u_writer.queue_a_wdata[27]$_DFFE_PP_}]
set next_a0    [[$register findITerm D] getNet]
set state0     [pin_net {u_cu_tree.u_writer.write_state[0]$_DFFE_PP0P_} Q]
set kind0      [pin_net {u_cu_tree.u_writer.word_kind[0]$_DFFE_PP0P_} Q]
set kind1      [pin_net {u_cu_tree.u_writer.word_kind[1]$_DFFE_PP0P_} Q]
set chained    [pin_net {u_merge.u_neighbour.chained$_DFF_PP0_} Q]
set own_q      [[$register findITerm Q] getNet]

set next_gate [[driver_of $next_a0] getInst]
if {[[$next_gate getMaster] getName] ne "sg13g2_o21ai_1"} {
    error "the register's next state is driven by [[$next_gate getMaster] getName], not an O21AI"
}
set hold      [input_net $next_gate A1]
set keep_gate [[driver_of [input_net $next_gate B1]] getInst]
set keep_pins [list [input_net $keep_gate A] [input_net $keep_gate B]]
if {![string match sg13g2_nand2_* [[$keep_gate getMaster] getName]]
    || [lsort [lmap net $keep_pins { $net getName }]] ne [lsort [list [$hold getName] [$own_q getName]]]} {
    error "the register's enable term is not NAND2(hold, Q) on the O21AI's B1"
}

# A0's header term: the NOR2 of the two word_kind outputs
set header ""
foreach iterm [$kind0 getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_nor2_* [[$inst getMaster] getName]]} continue
    set inputs [lsort [list [[input_net $inst A] getName] [[input_net $inst B] getName]]]
    if {$inputs eq [lsort [list [$kind0 getName] [$kind1 getName]]]} {
        set header [[$inst findITerm Y] getNet]
    }
}
if {$header eq ""} { error "A0 has no NOR2 of the two word_kind outputs" }

set cells_before [llength [$block getInsts]]

# ---- Spares -----------------------------------------------------------------

# The nearest cluster, by its NAND2, whose spares of the three kinds are all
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
    set picks [list ${cluster}_nor2_1_0 ${cluster}_nand2_1_0 ${cluster}_mux2_1_0]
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
if {$best eq ""} { error "no cluster has the three spares free" }
lassign $best distance picks
lassign $picks nor_low nand mux
puts [format "spares: %s, %.1f um from the register" [join $picks {, }] $distance]

# ---- Connections ------------------------------------------------------------

# The global router follows the edits from here on. Every signal net that
# the change does not touch is kept from both routers until the route ends:
# unkept, the incremental route took off parts of the wires of five nets far
# from the change, and the detailed router laid them again with other Via3
# and Via4 cuts.
source $rc_script
set_routing_layers -signal $metal_layers -clock $clock_layers
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
}
global_route -start_incremental

# Nets that lose a pin lose their wires and are routed again whole; nets that
# only gain a pin keep their wires, and the router adds the branch.
set touched [dict create]
set stripped [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        dict set touched [$net getName] $net
    }
}
proc strip {net} {
    global stripped
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        dict set stripped [$net getName] $net
    }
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
    touch $net
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
}

set low         [new_net a1_low]
set header_low_n [new_net a1_header_low_n]
set word27      [new_net a1_word27]

hook $nor_low    A  $state0
hook $nor_low    B  $hold
hook $nor_low    Y  $low
hook $nand       A  $low
hook $nand       B  $header
hook $nand       Y  $header_low_n
hook $mux        A0 $chained
hook $mux        A1 $next_a0
hook $mux        S  $header_low_n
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
foreach net $kept_nets { $net setDoNotTouch 0 }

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
