#------------------------------------------------------------------------------
# common.tcl
# Settings of the 20-candidate derivative, over flow/settings/common.tcl
#------------------------------------------------------------------------------

# At 20 candidates the grid banks are 512 words deep and the strip stores 256
# (specification, derivative section): the strip stores are the 256x64
# single-port macro in place of the 64x64. The view lists are made again
# from the derivative's macros.
set sram_macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set sram_lef          {}
set sram_gds          {}
set sram_slow_lib     {}
set sram_typical_lib  {}
set sram_fast_lib     {}
foreach name $sram_macros {
    lappend sram_lef          [lindex [glob -nocomplain $platform_dir/lef/$name.lef $sram_dir/lef/$name.lef] 0]
    lappend sram_gds          $sram_dir/gds/$name.gds
    lappend sram_slow_lib     $sram_dir/lib/${name}_slow_1p08V_125C.lib
    lappend sram_typical_lib  $sram_dir/lib/${name}_typ_1p20V_25C.lib
    lappend sram_fast_lib     $sram_dir/lib/${name}_fast_1p32V_m55C.lib
}
