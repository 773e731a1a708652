#------------------------------------------------------------------------------
# common.tcl
# Design, kit and library settings for every stage
#------------------------------------------------------------------------------

set design_top      partition_engine
set kit_dir         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ---- Views ------------------------------------------------------------------

# Technology and cell views are the flow platform's, as sign-off reads them.
# SRAM LEFs come from the platform where it has them, else from the kit. Their
# Liberty always comes from the kit, because the platform's copy of the 64x64
# view gives the read data's capacitance limit in farads.
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds        $platform_dir/gds/sg13g2_stdcell.gds
set slow_lib        $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set typical_lib     $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set fast_lib        $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_script       $platform_dir/setRC.tcl
set rcx_rules       $platform_dir/IHP_rcx_patterns.rules

set sram_macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set sram_dir          $kit_dir/sg13g2_sram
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

# ---- Cells ------------------------------------------------------------------

# Scan flops come only from the scan swap, and the clock gates only from the
# RTL wrappers. sg13g2_dfrbp_2 and sg13g2_sighold are barred as in the kit's
# own flow.
set dont_use_cells {
    sg13g2_sdf*
    sg13g2_lgcp_*
    sg13g2_slgcp_*
    sg13g2_sighold
    sg13g2_dfrbp_2
}

# Plain flop and its scan twin
set scan_twins {
    sg13g2_dfrbp_1      sg13g2_sdfrbp_1
    sg13g2_dfrbp_2      sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1     sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2     sg13g2_sdfrbpq_2
}

# ---- Layers -----------------------------------------------------------------

set signal_layers   Metal1-Metal5
set pin_layer_ew    Metal3
set pin_layer_ns    Metal4

# ---- Clocks and scan ports --------------------------------------------------

set core_clock      clk
set search_clock    ms_clk
set scan_enable     scan_en
