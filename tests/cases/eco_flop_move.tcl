#------------------------------------------------------------------------------
# eco_flop_move.tcl
# Faults that the ECO check must report
#------------------------------------------------------------------------------

# One flop moved east by two sites
set flop [[ord::get_db_block] findInst [lindex [flop_cells [clock_tree_cells [list $core_clock $search_clock]]] 0]]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + round(2 * $site_width * [[ord::get_db_block] getDbUnitsPerMicron])}] $y
puts "eco damage: [$flop getName] moved by two sites"

# and one spare moved west by two sites
set spare [[ord::get_db_block] findInst spare_c00_nand2_1_0]
lassign [$spare getLocation] x y
$spare setDoNotTouch 0
$spare setLocation [expr {$x - round(2 * $site_width * [[ord::get_db_block] getDbUnitsPerMicron])}] $y
puts "eco damage: [$spare getName] moved by two sites"
