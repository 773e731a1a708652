#------------------------------------------------------------------------------
# metal_paths.tcl
# Slack of the paths through the cells that a metal revision changed
#------------------------------------------------------------------------------

# The worst path through each pin of a spare taken into use, inputs and
# output, is timed for setup and hold at the slow and fast corners on the
# extracted parasitics; together they hold every path that the revision
# changed. A pin on no timed path fails the report, since each lies on one.

source flow/settings/common.tcl

set views_dir $::env(PATHS_VIEWS)
set used      $::env(PATHS_USED)
define_corners slow fast
read_liberty -corner slow $slow_lib
foreach lib $sram_slow_lib { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_lib
foreach lib $sram_fast_lib { read_liberty -corner fast $lib }
read_db $::env(PATHS_DB)
foreach corner {slow fast} { read_spef -corner $corner $views_dir/partition_engine_$corner.spef }
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set report [open $::env(PATHS_REPORT) w]
puts $report "paths through the changed cells of $::env(PATHS_DB), extracted parasitics, $::env(PATHS_SDC)"
puts $report [format "%-28s %-6s %10s %10s  %s" pin corner setup hold "worst setup path (start -> end)"]
set missing 0
set worst_setup 1e9
set worst_hold 1e9
foreach name $used {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no spare $name" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
        set pin "$name/[[$iterm getMTerm] getName]"
        foreach corner {slow fast} {
            set slacks {}
            set route ""
            foreach side {max min} {
                with_output_to_variable text {
                    report_checks -through [get_pins $pin] -path_delay $side -scenes $corner
                }
                if {![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
                    lappend slacks "--"
                    incr missing
                    continue
                }
                lappend slacks [format %.3f $slack]
                if {$side eq "max"} {
                    set worst_setup [expr {min($worst_setup, $slack)}]
                    regexp {Startpoint: (\S+)} $text -> start
                    regexp {Endpoint: (\S+)} $text -> end
                    set route "$start -> $end"
                } else {
                    set worst_hold [expr {min($worst_hold, $slack)}]
                }
            }
            puts $report [format "%-28s %-6s %10s %10s  %s" $pin $corner {*}$slacks $route]
        }
    }
}
puts $report [format "worst: setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]
if {$missing || $worst_setup < 0 || $worst_hold < 0} {
    puts $report "FAIL [expr {$missing ? "$missing paths not found" : "a changed path misses"}]"
    close $report
    exit 1
}
puts $report "PASS every changed path meets setup and hold at both corners"
close $report
