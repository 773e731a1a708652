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
save_image -width 1400 $::env(PICTURE_FILE)
