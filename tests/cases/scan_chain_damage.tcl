#------------------------------------------------------------------------------
# scan_chain_damage.tcl
# Two scan flops with their scan inputs swapped
#------------------------------------------------------------------------------

# The first and the middle scan flop by name trade their SCD nets, which
# shortens one chain and lengthens or loops another.
set scan_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops [$inst getName]
    }
}
set scan_flops [lsort $scan_flops]
set first  [[ord::get_db_block] findInst [lindex $scan_flops 0]]
set second [[ord::get_db_block] findInst [lindex $scan_flops [expr {[llength $scan_flops] / 2}]]]

# The ECO marks every flop dont_touch, which bars the swap below.
$first setDoNotTouch 0
$second setDoNotTouch 0

set first_pin   [$first findITerm SCD]
set second_pin  [$second findITerm SCD]
set first_net   [$first_pin getNet]
set second_net  [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net

puts "scan damage: SCD of [$first getName] and [$second getName] swapped"
