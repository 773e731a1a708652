#------------------------------------------------------------------------------
# clock_report.tcl
# Clock skew and insertion delay per domain and corner
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/query.tcl

set max_skew     [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]
set max_latency  [expr {[info exists ::env(CLOCK_MAX_LATENCY)] ? $::env(CLOCK_MAX_LATENCY) : 2.7}]
set sdc          [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]

# ---- Design -----------------------------------------------------------------

source flow/corners.tcl
read_db $::env(CLOCK_DB)
read_sdc $sdc
source $rc_script
set_propagated_clock [all_clocks]

# Extracted parasitics where the stage has them, else estimates from the
# placement
if {[info exists ::env(CLOCK_SPEF_SLOW)]} {
    read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
    read_spef -corner fast $::env(CLOCK_SPEF_FAST)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "clock report on $::env(CLOCK_DB), parasitics $parasitics"

# ---- Skew and insertion delay -----------------------------------------------

# Every register and macro clock pin of a domain counts, at the midpoint of
# its early and late arrival, so the derates add nothing.
set failures 0

proc verdict {ok text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr failures }
}

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_register_clock]} { lappend macro_pins $pin }
    }
}

foreach clock [list $core_clock $search_clock] {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach pin $macro_pins {
        if {[clock_arrival $pin slow $clock] ne "" && $pin ni $pins} { lappend pins $pin }
    }
    foreach scene {slow fast} {
        set times {}
        set unclocked 0
        foreach pin $pins {
            set time [clock_arrival $pin $scene $clock]
            if {$time eq ""} { incr unclocked; continue }
            lappend times [list $time [get_full_name $pin]]
        }
        set times [lsort -real -index 0 $times]
        set macro_times [lmap pin $macro_pins {
            if {[lsearch -exact $pins $pin] < 0} continue
            clock_arrival $pin $scene $clock
        }]
        if {[llength $macro_times]} {
            puts [format "%-7s %-5s %6d macro clock pins from %.3f to %.3f ns" $clock $scene [llength $macro_times] \
                [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
        lassign [lindex $times 0] earliest first_pin
        lassign [lindex $times end] latest last_pin
        set skew [expr {$latest - $earliest}]
        puts [format "%-7s %-5s %6d pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
            $clock $scene [llength $times] $earliest $first_pin $latest $last_pin]
        verdict [expr {$unclocked == 0}] [format "%-7s %-5s every clock pin reached (%d not)" $clock $scene $unclocked]
        verdict [expr {$skew <= $max_skew}] [format "%-7s %-5s skew %.3f ns, limit %.3f ns" $clock $scene $skew $max_skew]
        verdict [expr {$latest <= $max_latency}] [format "%-7s %-5s insertion delay %.3f ns, limit %.3f ns" \
            $clock $scene $latest $max_latency]
    }
}

# ---- Verdict ----------------------------------------------------------------

if {$failures} {
    puts "clock_report: $failures checks failed"
    exit 1
}
puts "clock_report: all checks passed"
