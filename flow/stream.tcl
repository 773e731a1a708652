#------------------------------------------------------------------------------
# stream.tcl
# GDS of the routed design, merged with its cells
#------------------------------------------------------------------------------

source flow/settings/common.tcl

# A speed grade or derivative names its own macros.
if {[info exists ::env(GRADE_DIR)] && [file exists $::env(GRADE_DIR)/settings/common.tcl]} {
    source $::env(GRADE_DIR)/settings/common.tcl
}

# The LEFs are given by full path, because LEF paths in the layer
# technology count from the DEF's folder and a missed one drops the vias.
set lefs [list $tech_lef $cell_lef {*}$sram_lef]
set gds  [list $cell_gds {*}$sram_gds]

exec $::env(STREAM_TOOL) -zz -r flow/merge_gds.py \
    -rd def_path=$::env(STREAM_DEF) \
    -rd top_name=$design_top \
    -rd lef_paths=[join $lefs ,] \
    -rd gds_paths=[join $gds ,] \
    -rd map_path=$platform_dir/sg13g2.map \
    -rd out_path=$::env(STREAM_GDS) >@ stdout 2>@ stderr
