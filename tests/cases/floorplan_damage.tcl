#------------------------------------------------------------------------------
# floorplan_damage.tcl
# Faults that the floorplan check must report
#------------------------------------------------------------------------------

# Bank 2 turned to face its pins down, into the column strip store
set bank [macro_instance u_grid_bank2]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# One standard cell moved into the keep-out
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation 20000 20000
        break
    }
}

# Signals allowed onto TopMetal1
set signal_layers Metal1-TopMetal1

# A signal wire on TopMetal2 across the keep-out
set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set wire    [odb::dbWire_create [odb::dbNet_create [ord::get_db_block] keepout_fault]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal2] ROUTED
$encoder addPoint [expr {20 * $dbu}] [expr {20 * $dbu}]
$encoder addPoint [expr {200 * $dbu}] [expr {20 * $dbu}]
$encoder end
