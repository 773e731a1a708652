#------------------------------------------------------------------------------
# synth.tcl
# Synthesis of partition_engine with gatesyn
#------------------------------------------------------------------------------

source flow/settings/common.tcl

set output_dir  $::env(SYNTH_OUTPUT_DIR)
set file_list   $::env(SYNTH_FILE_LIST)
set_thread_count $::env(THREADS)

# ---- Libraries --------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
read_liberty $slow_lib
foreach lib $sram_slow_lib { read_liberty $lib }

# The technology LEF gives real wires, so no wire-load model is used.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef { read_lef $lef }

set_dont_use $dont_use_cells

# ---- Registers --------------------------------------------------------------

# Registers stay as written and never hold their complement, so that the
# sign-off RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---- Design -----------------------------------------------------------------

set channel [open $file_list]
set sources [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
read_rtl -top $design_top {*}$sources

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize

# ---- Results ----------------------------------------------------------------

write_netlist $output_dir/synth.v
report_cell_usage > $output_dir/cell_usage.rpt
report_design_area > $output_dir/area.rpt
report_checks -path_count 10 > $output_dir/timing.rpt
report_results > $output_dir/results.rpt
