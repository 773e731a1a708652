# Damage for the spare check's own test: the XOR spare of every cluster is
# removed, so no cluster is whole, and one NAND spare loses its tie.
set spare_damage_block [ord::get_db_block]
set spare_damage_removed 0
foreach inst [$spare_damage_block getInsts] {
    if {[regexp {^spare_c[0-9]+_xor2_1_[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr spare_damage_removed
    }
}
set spare_damage_nand [$spare_damage_block findInst spare_c01_nand2_1_0]
$spare_damage_nand setDoNotTouch 0
[$spare_damage_nand findITerm A] disconnect
puts "spare damage: $spare_damage_removed XOR spares removed, spare_c01_nand2_1_0/A untied"
