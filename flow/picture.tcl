#------------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed stage
#------------------------------------------------------------------------------

source flow/settings/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Blockages/*" visible true
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width $::env(PICTURE_FILE)
