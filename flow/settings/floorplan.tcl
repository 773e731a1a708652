#------------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro, pin and power grid settings
#------------------------------------------------------------------------------

# ---- Outline ----------------------------------------------------------------

set target_utilization   0.53
set aspect_ratio         1.4
set keepout_fraction     0.2
set core_margin_x        10.08
set core_margin_y        11.34
set site_width           0.48
set row_height           3.78

# ---- Macros -----------------------------------------------------------------

# Instance name and orientation. R0 macros have their pins facing south and MX
# macros facing north.
set macro_orientation {
    u_grid_bank0        R0
    u_grid_bank1        R0
    u_grid_bank2        MX
    u_grid_bank3        MX
    u_strip_columns     R0
    u_merge_cost        R0
    u_motion_line       R0
    u_strip_rows        MX
    u_decision_queue    MX
}

set bank_channel         170.0
set min_bank_channel     160.0
set lane_band            260.0
set motion_line_gap      20.0
# The SRAMs' n-well fills their whole outline, and the kit's rule NW.b1 asks
# for 1.8 um of p-well between two of them. Snapping to the rows can take
# 0.42 um off the gap between a stacked pair.
set stack_gap            2.52
set clock_gap            80.0
set macro_halo           10.0
set row_clearance        1.0
set pin_strip_depth      15.0
set pin_strip_density    50
set collocated_reserve   80.0

# ---- Pins -------------------------------------------------------------------

set pin_pitch            1.68
set corner_clearance     10.0
set upper_third          [expr {2.0 / 3.0}]
set decision_centre      0.40
set collocated_reach     250.0

# ---- Power grid -------------------------------------------------------------

set rail_width           0.44
# Metal5 straps run along the rails, so they lie midway between two rails,
# clear of the via stacks that join the rails to TopMetal1. The offset is a
# whole number of rows plus half a row.
set strap5_width         2.2
set strap5_pitch         52.92
set strap5_offset        17.01
set top_strap_width      6.0
set top_strap_pitch      100.0
set top_strap_offset     30.0
set sram_strap_width     2.2
set sram_strap_pitch     20.16
set sram_strap_offset    5.04
