#------------------------------------------------------------------------------
# model_compare.tcl
# Port arcs of the timing model or of the routed block
#------------------------------------------------------------------------------

source flow/settings/common.tcl

set side      $::env(COMPARE_SIDE)
set sdc_file  $::env(COMPARE_SDC)
set out_file  $::env(COMPARE_OUT)
file mkdir [file dirname $out_file]

# One input and one output of each interface
set input_ports   {sad_data[0] cmd_data[0] dec_ready col_data[0]}
set output_ports  {sad_ready cmd_ready dec_data[0] col_ready}

# ---- Design -----------------------------------------------------------------

if {$side eq "model"} {
    set views_dir $::env(COMPARE_VIEWS)
    read_lef $tech_lef
    read_lef $views_dir/$design_top.lef
    read_liberty $slow_lib
    read_liberty $views_dir/${design_top}_slow.lib

    # Top level that wires every signal pin of the block to a port of the
    # same name and width
    set master [[ord::get_db] findMaster $design_top]
    set widths {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set index ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        dict set direction $name [string tolower [$mterm getIoType]]
        dict lappend widths $name {*}$index
    }
    set top_file [file rootname $out_file].v
    set channel [open $top_file w]
    puts $channel "module ${design_top}_top ([join [dict keys $widths] {, }]);"
    dict for {name bits} $widths {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $channel "  [dict get $direction $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
    puts $channel "  $design_top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $top_file
    link_design ${design_top}_top
} else {
    read_liberty $slow_lib
    foreach lib $sram_slow_lib { read_liberty $lib }
    read_db $::env(COMPARE_DB)
    read_spef $::env(COMPARE_SPEF)
}

# ---- Constraints ------------------------------------------------------------

# The mode's own file on both sides. At the top level the crossing
# exceptions find no cells, since they lie inside the model, and are left
# with a warning each.
set ::clock_tree_built 1
read_sdc $sdc_file

# ---- Arcs -------------------------------------------------------------------

# Each arc counts from the port and from the clock edge at the clock port,
# so that the external delays and the clock's reference pin drop out.
# Setup is the data delay plus the setup time less the capture clock's
# latency, and hold the latency plus the hold time less the data delay.
proc ns {seconds} { sta::time_sta_ui $seconds }

proc worst_path {direction port side} {
    set found [find_timing_paths $direction [get_ports $port] -path_delay $side]
    if {![llength $found]} { error "no $side path $direction $port" }
    lindex $found 0
}

proc port_arrival {path_end} {
    get_property [lindex [get_property $path_end points] 0] arrival
}

set channel [open $out_file w]
foreach port $input_ports {
    set late [worst_path -from $port max]
    set data [expr {[ns [$late data_arrival_time]] - [port_arrival $late]}]
    set setup [expr {$data + [ns [$late margin]] - [ns [$late target_clk_delay]]}]

    set early [worst_path -from $port min]
    set data [expr {[ns [$early data_arrival_time]] - [port_arrival $early]}]
    set hold [expr {[ns [$early target_clk_delay]] + [ns [$early margin]] - $data}]

    puts $channel [format "%s\tsetup\t%.4f" $port $setup]
    puts $channel [format "%s\thold\t%.4f" $port $hold]
}
foreach port $output_ports {
    set late  [worst_path -to $port max]
    set early [worst_path -to $port min]
    puts $channel [format "%s\tclock_to_output_max\t%.4f" $port [ns [$late data_arrival_time]]]
    puts $channel [format "%s\tclock_to_output_min\t%.4f" $port [ns [$early data_arrival_time]]]
}

# The reference of the port budgets, which the model does not carry
if {$side eq "block"} {
    foreach clock [list $core_clock $search_clock] {
        puts $channel [format "%s\tmean_clock_arrival\t%.4f" $clock [mean_clock_arrival $clock]]
    }
}
close $channel

foreach port [concat $input_ports $output_ports] {
    set direction [expr {$port in $input_ports ? "-from" : "-to"}]
    report_checks $direction [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 4
}
