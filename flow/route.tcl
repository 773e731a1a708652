#------------------------------------------------------------------------------
# route.tcl
# Global route, antenna repair, detailed route and fill
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set build_dir  $::env(BUILD_DIR)
set stage_dir  $build_dir/route
file mkdir $stage_dir

# ---- Design -----------------------------------------------------------------

source flow/corners.tcl
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ---- Global route -----------------------------------------------------------

foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router stops with an error on overflow, and so does this stage.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/global_setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/global_hold.rpt

proc worst_slack {side} {
    expr {[sta::worst_slack_cmd $side] * 1e9}
}

# Repair on global routes only where the wires cost the margin from the tree.
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
puts [format "global route: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    if {$setup_slack < 0} { repair_timing -setup -setup_margin $setup_margin }
    if {$route_hold_margin ne "" && [worst_slack min] < 0} { repair_timing -hold -hold_margin $route_hold_margin }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set setup_slack [worst_slack max]
    set hold_slack  [worst_slack min]
    puts [format "global route after repair: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
}

# ---- Antennas ---------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $stage_dir/global_antenna.rpt

# ---- Gate for detailed routing ----------------------------------------------

estimate_parasitics -global_routing
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set report [open $stage_dir/global.rpt w]
puts $report [format "setup %.3f ns, hold %.3f ns on global routes" $setup_slack $hold_slack]
close $report
# Hold gates the router only where this stage repairs it on global routes;
# else the repair on extracted wires below takes all of it.
if {$setup_slack < $route_setup_floor || ($route_hold_margin ne "" && $hold_slack < $route_hold_floor)} {
    error [format "timing on global routes is setup %.3f ns and hold %.3f ns, so detailed routing is not started" \
        $setup_slack $hold_slack]
}

# ---- Detailed route ---------------------------------------------------------

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# ---- Hold repair on extracted wires -------------------------------------------

# The estimates of the earlier stages put the clock arrivals of the gated
# branches and the SRAMs tens of picoseconds off the extracted ones, and hold
# repair on them padded paths that met. Hold is repaired here on the routed
# layout's own parasitics instead, as sign-off extracts them, and the new
# cells are routed incrementally.
source flow/extract.tcl
file mkdir $stage_dir/extract
set block [ord::get_db_block]
set eco_cells 0
for {set round 1} {$round <= $eco_hold_rounds + 1} {incr round} {
    extract_corners $stage_dir/extract {slow fast}
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set extracted_setup [worst_slack max]
    set extracted_hold [worst_slack min]
    puts [format "extracted round %d: setup %.3f ns, hold %.3f ns" $round $extracted_setup $extracted_hold]
    if {$extracted_hold >= $eco_hold_floor || $round > $eco_hold_rounds} break

    set places [dict create]
    foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
    set count_before [llength [$block getInsts]]
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    # Nets on new or moved cells lose their wires and are routed again.
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc_eco$round.rpt -verbose 1
    incr eco_cells [expr {[llength [$block getInsts]] - $count_before}]
    puts "extracted round $round: [expr {[llength [$block getInsts]] - $count_before}] cells added, $touched wires routed again"
}
file delete -force $stage_dir/extract

# ---- Fill -------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ---- Results ----------------------------------------------------------------

write_db  $stage_dir/route.odb
write_def $stage_dir/route.def

set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
drt::check_drc -output_file $stage_dir/check_drc.rpt
set channel [open $stage_dir/check_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set report [open $stage_dir/summary.rpt w]
puts $report [format "%-34s %9.3f ns" "setup slack on global routes" $setup_slack]
puts $report [format "%-34s %9.3f ns" "hold slack on global routes" $hold_slack]
puts $report [format "%-34s %9.3f ns" "setup slack on extracted wires" $extracted_setup]
puts $report [format "%-34s %9.3f ns" "hold slack on extracted wires" $extracted_hold]
puts $report [format "%-34s %9s" "cells added on extracted wires" $eco_cells]
puts $report [format "%-34s %9s" "antenna violations" $antenna_count]
puts $report [format "%-34s %9s" "router check markers" $drc_count]
close $report
