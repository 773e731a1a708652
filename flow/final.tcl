#------------------------------------------------------------------------------
# final.tcl
# Final DEF, extraction and hand-off views
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/settings/route.tcl

set build_dir  $::env(BUILD_DIR)
set stage_dir  $build_dir/views
set final_dir  $build_dir/final
file mkdir $stage_dir $final_dir

# ---- Design -----------------------------------------------------------------

define_corners slow typical fast
read_liberty -corner slow $slow_lib
foreach lib $sram_slow_lib { read_liberty -corner slow $lib }
read_liberty -corner typical $typical_lib
foreach lib $sram_typical_lib { read_liberty -corner typical $lib }
read_liberty -corner fast $fast_lib
foreach lib $sram_fast_lib { read_liberty -corner fast $lib }
read_db $build_dir/route/route.odb

# ---- Final layout -----------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches.
write_db  $final_dir/final.odb
write_def $final_dir/final.def

# ---- Extraction -------------------------------------------------------------

source flow/extract.tcl
extract_corners $stage_dir {slow typical fast}

# ---- Constraints ------------------------------------------------------------

# Read after the parasitics, so that the port budgets count from the mean
# clock arrival of the extracted tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ---- Views ------------------------------------------------------------------

write_verilog -remove_cells $fill_cells $stage_dir/partition_engine.v
write_sdc $stage_dir/partition_engine.sdc

# The keep-out belongs to the top level's fuse bank. Its obstructions are
# taken out of this session's copy before the abstract is written, and each
# layer's cover is then cut to the outline less the keep-out, so the top can
# place and route there. TopMetal2 stays free, since the block has no shape
# on it.
set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set keepout_top ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == 0 && [$box yMin] == 0} {
        set keepout_top [expr {[$box xMax] / double($dbu)}]
        odb::dbObstruction_destroy $obstruction
    }
}
if {$keepout_top eq ""} { error "no keep-out obstruction found at the south-west corner" }

set lef_file $stage_dir/partition_engine.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set die        [$block getDieArea]
set die_width  [format %g [expr {[$die dx] / double($dbu)}]]
set die_height [format %g [expr {[$die dy] / double($dbu)}]]
set keepout    [format %g $keepout_top]
set channel    [open $lef_file]
set lines      [split [read $channel] "\n"]
close $channel
set covers 0
set result {}
foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent x y]
        && $x == $die_width && $y == $die_height} {
        lappend result "${indent}RECT $keepout 0 $die_width $die_height ;"
        lappend result "${indent}RECT 0 $keepout $keepout $die_height ;"
        incr covers
    } else {
        lappend result $line
    }
}
if {$covers == 0} { error "the abstract has no layer cover over the whole outline" }
set channel [open $lef_file w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "abstract: $covers layer covers cut to the outline less the keep-out ($keepout um)"

# ---- Results ----------------------------------------------------------------

set report [open $stage_dir/summary.rpt w]
foreach scene {slow typical fast} {
    foreach {side check} {max setup min hold} {
        with_output_to_variable table { report_checks -scenes $scene -path_delay $side -format slack_only }
        puts $report "$check at the $scene corner, functional mode\n$table"
    }
}
with_output_to_variable area { report_design_area }
puts $report $area
close $report
