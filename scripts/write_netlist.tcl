#------------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlists of the stitched design
#------------------------------------------------------------------------------

source flow/settings/route.tcl

set netlist_dir   $::env(NETLIST_DIR)
set netlist_name  [expr {[info exists ::env(NETLIST_NAME)] ? $::env(NETLIST_NAME) : "place"}]
file mkdir $netlist_dir

read_db $::env(NETLIST_DB)

if {[info exists ::env(NETLIST_DAMAGE)] && $::env(NETLIST_DAMAGE) ne ""} {
    source $::env(NETLIST_DAMAGE)
}

# ---- Whole netlist ----------------------------------------------------------

# Fillers are left out, as in the routed netlist of the views
write_verilog -remove_cells $fill_cells $netlist_dir/$netlist_name.v

# ---- Functional copy --------------------------------------------------------

# The RTL ties scan_out low and the chains now drive it, so the copy for the
# equivalence check has no scan_out port. The database is not saved.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "the design has no scan_out port"
}
write_verilog -remove_cells $fill_cells $netlist_dir/${netlist_name}_functional.v
