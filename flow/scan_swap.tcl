#------------------------------------------------------------------------------
# scan_swap.tcl
# Replacement of every flop by its scan twin
#------------------------------------------------------------------------------

# The kit's scan flops have two more pins than their plain twins, so a flop is
# rebuilt under its own name with the same connections. Scan enable goes to
# the scan_en port now; the scan inputs are stitched after placement. This
# runs before the grid, since the tool's own scan replacement crashes on IHP
# once the grid is built.

set block     [ord::get_db_block]
set twin      [dict create {*}$scan_twins]
set enable    [[$block findBTerm $scan_enable] getNet]
set swapped   0

foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twin $plain]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twin $plain]] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
}

puts "scan swap: $swapped flops replaced by their scan twins"
