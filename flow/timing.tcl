#------------------------------------------------------------------------------
# timing.tcl
# Final timing of one mode on extracted parasitics
#------------------------------------------------------------------------------

source flow/settings/common.tcl

set build_dir  $::env(BUILD_DIR)
set mode       $::env(TIMING_MODE)
set stage_dir  $build_dir/views
set report_dir $stage_dir/timing_$mode
file mkdir $report_dir

# ---- Design -----------------------------------------------------------------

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

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ---- Reports ----------------------------------------------------------------

set report [open $report_dir/summary.rpt w]
foreach scene {slow typical fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $report_dir/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $report_dir/hold_$scene.rpt
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/electrical_$scene.rpt
    foreach {side check} {max setup min hold} {
        with_output_to_variable table { report_checks -scenes $scene -path_delay $side -format slack_only }
        puts $report "$check at the $scene corner, $mode mode\n$table"
    }
}
with_output_to_variable skew { report_clock_skew }
puts $report $skew
close $report
