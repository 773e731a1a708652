#------------------------------------------------------------------------------
# mode_sdc.tcl
# Flat constraints of one mode on the extracted block
#------------------------------------------------------------------------------

source flow/settings/common.tcl

set build_dir  $::env(BUILD_DIR)
set mode       $::env(SDC_MODE)
set sdc_file   $::env(SDC_FILE)
set stage_dir  $build_dir/views
file mkdir [file dirname $sdc_file]

# ---- Design -----------------------------------------------------------------

# The corners and parasitics of the final views, so that each port budget
# takes the same reference register as in the views' own constraints
define_corners slow typical fast
read_liberty -corner slow $slow_lib
foreach lib $sram_slow_lib { read_liberty -corner slow $lib }
read_liberty -corner typical $typical_lib
foreach lib $sram_typical_lib { read_liberty -corner typical $lib }
read_liberty -corner fast $fast_lib
foreach lib $sram_fast_lib { read_liberty -corner fast $lib }
read_db $build_dir/route/route.odb
foreach corner {slow typical fast} {
    read_spef -corner $corner $stage_dir/partition_engine_$corner.spef
}

# ---- Constraints ------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

write_sdc $sdc_file
