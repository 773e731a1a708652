#------------------------------------------------------------------------------
# synth_units.tcl
# Cell count of each top-level unit, with gatesyn
#------------------------------------------------------------------------------

# The layout's netlist is flat, so its logic cells carry no unit name. This
# count keeps the top's units as modules and is read for the figures by
# unit only; the flow never uses its netlist.
source flow/settings/common.tcl

set output_dir  $::env(SYNTH_OUTPUT_DIR)
set file_list   $::env(SYNTH_FILE_LIST)
set_thread_count $::env(THREADS)

read_liberty $slow_lib
foreach lib $sram_slow_lib { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef { read_lef $lef }

set_dont_use $dont_use_cells
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---- Units ------------------------------------------------------------------

set_keep_hierarchy sequencer front_end sad_tree pu_compare merge_unit cu_tree reset_sync sram_1p sram_2p

set channel [open $file_list]
set sources [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
read_rtl -top $design_top {*}$sources

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize

report_cell_usage > $output_dir/unit_cells.rpt
report_results > $output_dir/unit_results.rpt
