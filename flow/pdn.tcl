#------------------------------------------------------------------------------
# pdn.tcl
# Power grid of the core and the SRAM macros
#------------------------------------------------------------------------------

# ---- Supply nets ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid --------------------------------------------------------------

# Metal1 rails, Metal5 across and TopMetal1 down, with the block supply pins
# on TopMetal1. TopMetal2 is left to the top level. The rails run parallel to
# the Metal5 straps, so they take via stacks up to TopMetal1.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap5_width \
    -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ---- SRAM grid --------------------------------------------------------------

# The SRAM supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4, so
# Metal5 straps across each macro pick them up and meet the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "the $net grid has shapes or cells that it does not reach" }
}
