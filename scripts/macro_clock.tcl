#------------------------------------------------------------------------------
# macro_clock.tcl
# Clock arrival at each SRAM against the registers that write and read it,
# and the slack on both sides, on the final layout's parasitics
#------------------------------------------------------------------------------

source flow/settings/common.tcl
source flow/query.tcl

set views_dir $::env(MACRO_VIEWS)
set sdc       [expr {[info exists ::env(MACRO_SDC)] ? $::env(MACRO_SDC) : "constraints/func.sdc"}]

define_corners slow fast
read_liberty -corner slow $slow_lib
foreach lib $sram_slow_lib { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_lib
foreach lib $sram_fast_lib { read_liberty -corner fast $lib }
read_db $::env(MACRO_DB)
foreach corner {slow fast} { read_spef -corner $corner $views_dir/partition_engine_$corner.spef }
set ::clock_tree_built 1
read_sdc $sdc

proc worst_check {args} {
    with_output_to_variable text { report_checks {*}$args -format end }
    set worst ""
    foreach {- slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no timed path: $args" }
    return $worst
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

puts "SRAM clock arrivals and slacks on $::env(MACRO_DB), extracted parasitics, $sdc"
puts "registers: the clk registers that launch into the SRAM's inputs and that capture its read data"
puts "offset: mean clock arrival of those registers less the SRAM's own, at the corner"
puts ""
puts [format "%-34s %-6s %7s %7s %7s %7s | %7s %7s %7s | %7s %7s %7s" \
    SRAM corner arrival regs offset earliest "setup in" "hold in" "" "setup out" "hold out" ""]

set failures 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clocks {}
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_register_clock]} {
            if {[clock_arrival $pin slow $core_clock] ne ""} { lappend clocks $pin }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    set launch [get_fanin -to $inputs -flat -only_cells -startpoints_only]
    set capture [get_fanout -from $outputs -flat -only_cells -endpoints_only]
    set register_pins {}
    foreach cell [concat $launch $capture] {
        if {[get_full_name $cell] eq ""} continue
        set db_inst [sta::sta_to_db_inst $cell]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
        set clock_iterm [$db_inst findITerm CLK]
        if {$clock_iterm eq "NULL" || $clock_iterm eq ""} continue
        lappend register_pins [sta::db_to_sta_pin $clock_iterm]
    }
    foreach scene {slow fast} {
        set arrival [tcl::mathfunc::max {*}[lmap pin $clocks { clock_arrival $pin $scene $core_clock }]]
        set times [lmap pin $register_pins {
            set time [clock_arrival $pin $scene $core_clock]
            if {$time eq ""} continue
            set time
        }]
        set regs [mean $times]
        set earliest [tcl::mathfunc::min {*}$times]
        set setup_in  [worst_check -scenes $scene -path_delay max -to $inputs]
        set hold_in   [worst_check -scenes $scene -path_delay min -to $inputs]
        set setup_out [worst_check -scenes $scene -path_delay max -from $clocks]
        set hold_out  [worst_check -scenes $scene -path_delay min -from $clocks]
        puts [format "%-34s %-6s %7.3f %7.3f %7.3f %7.3f | %7.3f %7.3f %7s | %7.3f %7.3f %7s" \
            $name $scene $arrival $regs [expr {$regs - $arrival}] $earliest $setup_in $hold_in "" $setup_out $hold_out ""]
        foreach slack [list $setup_in $hold_in $setup_out $hold_out] {
            if {$slack < 0} { incr failures }
        }
    }
}
puts ""
puts "registers counted: [llength $register_pins] for the last SRAM"
if {$failures} {
    puts "FAIL $failures SRAM checks with negative slack"
    exit 1
}
puts "PASS every SRAM's paths meet setup and hold at both corners"
