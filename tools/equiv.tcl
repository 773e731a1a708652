#------------------------------------------------------------------------------
# equiv.tcl
# Proof of a netlist against the RTL with eqcheck
#------------------------------------------------------------------------------

source flow/settings/common.tcl

# A speed grade or derivative names its own macros.
if {[info exists ::env(GRADE_DIR)] && [file exists $::env(GRADE_DIR)/settings/common.tcl]} {
    source $::env(GRADE_DIR)/settings/common.tcl
}

lassign $argv check_name netlist scan

# ---- Folders ----------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
set work [file normalize $::env(BUILD_DIR)/equiv/$check_name]
file delete -force $work
file mkdir $work/in
set root [pwd]

file copy $netlist $work/in/net.v
file copy $::env(EQUIV_STAGES) $work/in/stages

# ---- Reference --------------------------------------------------------------

set channel [open $::env(EQUIV_FILE_LIST)]
set sources [lmap file [split [string trim [read $channel]] \n] { file normalize $file }]
close $channel

set libraries [concat [list $slow_lib] $sram_slow_lib]
set reference [list gatesyn ref --top $design_top -o $work/in/ref.v --findings $work/in/ref.findings]
foreach lib $libraries { lappend reference --lib $lib }

# Chains drive scan_out in the layout, while the RTL ties it low
if {$scan eq "scan"} { lappend reference --remove-port scan_out }

if {[catch {exec {*}$reference {*}$sources > $work/reference.log 2>@1}]} {
    puts [exec tail -n 20 $work/reference.log]
    error "the reference could not be written"
}

# x, undriven nets and case pragmas in the RTL need golden_x: dont_care
set channel [open $work/in/ref.findings]
set kinds {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\S+} $line kind]} { lappend kinds $kind }
}
close $channel
if {"stop" in $kinds} {
    error "gatesyn ref stopped, see $work/in/ref.findings"
}
set golden_x free
foreach kind {x undriven full_case parallel_case} {
    if {$kind in $kinds} { set golden_x dont_care }
}

# ---- Job --------------------------------------------------------------------

set wall_s 1800

proc yaml_list {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: [yaml_list $libraries]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list [list $core_clock $search_clock]]"
# Two clocks leave the pulse guard unusable, so glitches and crossings are
# left to the crossing check of sign-off.
puts $job "control_rule: off"
if {$scan eq "scan"} {
    puts $job "constants: {$scan_enable: 0, test_mode: 0}"
}
puts $job {hints: ['in/stages']}
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $wall_s"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# ---- Proof ------------------------------------------------------------------

# Only exit 0 is a proof: 2 is no answer, and a real difference can end so.
cd $work
set status [catch {exec timeout [expr {$wall_s + 300}] eqcheck --config job.yaml > run.log 2>@1}]
cd $root
set channel [open $work/run.log]
set lines [split [read $channel] \n]
close $channel
set verdict [lsearch -inline -all $lines {*Verdict:*}]
if {$verdict eq ""} {
    puts [join [lrange $lines end-20 end] \n]
} else {
    puts [regsub {^.*Verdict:} [lindex $verdict end] {Verdict:}]
}
if {$status} {
    foreach line $lines {
        if {[string match {*diagnosis:*} $line]} { puts [regsub {^.*diagnosis:} $line {  }] }
    }
    puts "FAIL equivalence of $netlist, see $work/run.log"
    exit 1
}
puts "PASS equivalence of $netlist"
