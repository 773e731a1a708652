#------------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/query.tcl

set build_dir  $::env(BUILD_DIR)
set stage_dir  $build_dir/place
file mkdir $stage_dir

# ---- Design -----------------------------------------------------------------

read_db $build_dir/floorplan/floorplan.odb
read_liberty $slow_lib
foreach lib $sram_slow_lib { read_liberty $lib }
read_sdc constraints/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# ---- Global placement -------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/spares.tcl
source flow/scan_stitch.tcl

# ---- Constraints ------------------------------------------------------------

# Once the chains are stitched every endpoint must be timed.
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {$setup_report ne ""} {
    puts $setup_report
    error "the constraints leave paths or registers untimed"
}

# ---- Repair -----------------------------------------------------------------

# Every switching port gets a buffer. scan_en is held by case analysis, so
# its buffer tree needs -case_ports.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports

# Later repairs may remove a port's buffer, and sign-off wants one at every
# switching port, so the buffers that the ports meet are kept from here on.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set port_net [get_nets -quiet [get_full_name $port]]
    if {$port_net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $port_net] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf* [get_property $cell ref_name]]} {
            set_dont_touch $cell
        }
    }
}

# ---- Legalization -----------------------------------------------------------

detailed_placement
if {[spare_flops_top_up]} { detailed_placement }
check_placement

# ---- Results ----------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_worst_slack -max > $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_design_area >> $stage_dir/summary.rpt

write_db  $stage_dir/place.odb
write_def $stage_dir/place.def
