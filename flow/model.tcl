#------------------------------------------------------------------------------
# model.tcl
# Liberty timing model of the block at one corner
#------------------------------------------------------------------------------

source flow/settings/common.tcl

set build_dir  $::env(BUILD_DIR)
set corner     $::env(MODEL_CORNER)
set stage_dir  $build_dir/views

# ---- Design -----------------------------------------------------------------

# Only this corner's views are loaded, because with several corners the fast
# model took the slow corner's clock-to-output times.
set cell_lib  [dict get [list slow $slow_lib typical $typical_lib fast $fast_lib] $corner]
set sram_libs [dict get [list slow $sram_slow_lib typical $sram_typical_lib fast $sram_fast_lib] $corner]
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_db $build_dir/route/route.odb
read_spef $stage_dir/partition_engine_$corner.spef

# ---- Constraints ------------------------------------------------------------

# The driving cells of the SDC are left out, since the model would count the
# clock port's driver into every arc. The top level times its own drivers.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ---- Model ------------------------------------------------------------------

write_timing_model -library_name partition_engine_$corner -cell_name $design_top \
    $stage_dir/partition_engine_$corner.lib
