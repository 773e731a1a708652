#------------------------------------------------------------------------------
# path_classes.tcl
# Setup endpoints under a slack limit, grouped into path classes
#------------------------------------------------------------------------------

# Every setup endpoint of the functional mode whose worst path has less
# slack than CLASS_LIMIT is classed by the unit of its start and end point:
# the instance name up to its last '.', with bit indices and the register
# suffix taken off, and a macro's pin named with its instance. The report
# gives each class's count, worst slack and worst path's start and end.
# Inputs: CLASS_DB, CLASS_REPORT, CLASS_LIMIT (ns, default 0), CLASS_SDC
# (default constraints/func.sdc), and CLASS_SPEF_SLOW for extracted
# parasitics at the slow corner (else estimates from the placement).

source flow/settings/common.tcl
source flow/query.tcl

set limit  [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 0.0}]
set sdc    [expr {[info exists ::env(CLASS_SDC)] ? $::env(CLASS_SDC) : "constraints/func.sdc"}]
# A speed grade reads its own file in place of the shared one.
if {[llength [info procs grade_constraint]]} { set sdc [grade_constraint $sdc] }

if {[info exists ::env(CLASS_SPEF_SLOW)]} {
    source flow/corners.tcl
    read_db $::env(CLASS_DB)
    set ::clock_tree_built 1
    read_sdc $sdc
    source $rc_script
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::env(CLASS_SPEF_SLOW)
    set scene_options {-scenes slow}
    set parasitics "extracted, slow corner"
} else {
    read_liberty $slow_lib
    foreach lib $sram_slow_lib { read_liberty $lib }
    read_db $::env(CLASS_DB)
    read_sdc $sdc
    source $rc_script
    estimate_parasitics -placement
    set scene_options {}
    set parasitics "estimated from the placement"
}

# Unit of a pin: a macro pin keeps its instance and pin name; a register
# pin gives the register's name without bit indices and register suffix.
proc pin_class {pin} {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} { return "port [regsub -all {\[[0-9]+\]} $name {}]" }
    set inst [sta::sta_to_db_inst $cell]
    set pin_name [regsub -all {\[[0-9]+\]} [lindex [split $name /] end] {}]
    set inst_name [get_full_name $cell]
    if {[[$inst getMaster] isBlock]} { return "[regsub {\.g_[^.]*\.u_macro$} $inst_name {}] $pin_name" }
    set base [regsub {\$_.*$} $inst_name {}]
    set base [regsub -all {\[[0-9]+\]} $base {}]
    return $base
}

set paths [find_timing_paths -path_delay max {*}$scene_options -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $limit]
set classes [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set key [list [pin_class $start] [pin_class $end]]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
    }
    lassign [dict get $classes $key] count worst s e
    incr count
    if {$slack < $worst} {
        set worst $slack
        set s [get_full_name $start]
        set e [get_full_name $end]
    }
    dict set classes $key [list $count $worst $s $e]
}

set rows {}
dict for {key entry} $classes { lappend rows [concat $key $entry] }
set rows [lsort -real -index 3 $rows]

set channel [open $::env(CLASS_REPORT) w]
puts $channel "setup endpoints under $limit ns of slack on $::env(CLASS_DB), $sdc, parasitics $parasitics"
puts $channel "endpoints: [llength $paths], classes: [llength $rows]"
puts $channel [format "%-44s %-44s %6s %8s" "start class" "end class" count worst]
foreach row $rows {
    lassign $row start end count worst s e
    puts $channel [format "%-44s %-44s %6d %8.3f   %s -> %s" $start $end $count $worst $s $e]
}
close $channel
puts "path classes written to $::env(CLASS_REPORT): [llength $paths] endpoints in [llength $rows] classes"
