#------------------------------------------------------------------------------
# check_spares.tcl
# Spare cells of a layout against the spare-cell plan of the specification
#------------------------------------------------------------------------------

# Items, each printed PASS or FAIL with its figures:
#   cells   every cluster holds the planned count of each logic kind, with its
#           master, ties, and a scan flop for each domain it serves
#   intact  every spare not taken into use has each input on a tie cell of
#           the right value, no load on its output (a flop's Q only on its
#           chain), and is kept (logic and ties) from repair
#   clock   every spare flop hangs on its domain's tree with no clock gate
#           between, and its scan enable is scan_en's
#   area    spare cells and their ties, at most spare_area_share of the
#           standard-cell area (every placed cell but macros, fill and taps)
#   reach   every register lies within spare_reach (Manhattan, centre to the
#           nearest cell of the cluster) of a cluster that holds every logic
#           kind intact and an intact flop of the register's domain (in a
#           metal revision given as INFO, since used spares leave clusters)
#   used    (a metal revision) the spares that CHECK_USED names are in use:
#           none of their inputs is on a tie any more
# CHECK_DAMAGE names a script that damages the database first, for the
# check's own fault test.

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/corners.tcl

read_db $::env(CHECK_DB)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set used  [expr {[info exists ::env(CHECK_USED)] ? $::env(CHECK_USED) : {}}]
# The specification's share; CHECK_AREA_SHARE sets another for the fault test.
set spare_area_share [expr {[info exists ::env(CHECK_AREA_SHARE)] ? $::env(CHECK_AREA_SHARE) : 0.02}]

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}

set failures 0
proc verdict {item ok text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item $text"
    if {!$ok} { incr failures }
}

proc xy_um {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The cell that drives a net, or "" for none or a port
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc tie_value {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    switch -- [[$driver getMaster] getName] {
        sg13g2_tielo { return 0 }
        sg13g2_tiehi { return 1 }
    }
    return ""
}

proc load_count {net} {
    if {$net eq "NULL"} { return 0 }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# Input pins that a net reaches, forward through buffers, inverters and delay
# cells (one input, one output), as repair puts them on a scan path
proc chain_loads {net} {
    set found {}
    set queue [list $net]
    for {set depth 0} {$depth < 256 && [llength $queue]} {incr depth} {
        set queue [lassign $queue current]
        if {$current eq "NULL"} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inputs 0
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { incr inputs }
                if {[$pin isOutputSignal]} { set output $pin }
            }
            if {$inputs == 1 && $output ne "" && ![string match spare_c* [$inst getName]] \
                && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                lappend queue [$output getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Back from a clock pin through buffers and inverters to a port: the port's
# name, or "" where another cell (a clock gate) stands between
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# ---- Spares by cluster ------------------------------------------------------

set plan [dict create]
foreach {master count} $spare_kinds {
    regsub {^sg13g2_} $master {} kind
    dict set plan $kind [list $master $count]
}

set clusters [dict create]
set spare_total_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_(.+)$} [$inst getName] -> cluster part]} continue
    dict lappend clusters $cluster $inst
    set master [$inst getMaster]
    set spare_total_area [expr {$spare_total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach name $used {
    if {[$block findInst $name] eq "NULL"} {
        verdict used 0 "$name is no instance of the layout"
    }
}

# ---- Registers and their domains --------------------------------------------

set register_domain [dict create]
foreach {clock count first} $scan_chains {
    foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match spare_c* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set register_domain [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_c* [$inst getName]]} continue
    if {[$master isSequential] && ![regexp {lgcp|dll} [$master getName]] \
        && ![dict exists $register_domain [$inst getName]]} {
        verdict reach 0 "register [$inst getName] has no clock of the chains"
    }
}

# ---- Cells, intact, clock ---------------------------------------------------

set missing {}
set broken {}
set unclocked {}
set in_use {}
set full [dict create]
set cluster_cells [dict create]
dict for {cluster insts} $clusters {
    set intact_count [dict create]
    set flop_domains {}
    foreach inst $insts {
        regexp {^spare_c[0-9]+_(.+)$} [$inst getName] -> part
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        set is_used [expr {$name in $used}]
        if {$is_used} { lappend in_use $name }
        dict lappend cluster_cells $cluster $inst

        if {[regexp {^(?:top_)?tie(lo|hi)[0-9]+$} $part -> value]} {
            if {$master ne "sg13g2_tie$value"} { lappend broken "$name is $master" }
            if {![$inst isDoNotTouch]} { lappend broken "$name is not kept" }
            continue
        }

        if {[regexp {^flop_(.+)$} $part -> clock]} {
            if {$master ne $spare_flop} { lappend broken "$name is $master"; continue }
            if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} { lappend unclocked "$name CLK" }
            if {[clock_root [[$inst findITerm SCE] getNet]] ne $scan_enable} { lappend unclocked "$name SCE" }
            if {$is_used} continue
            set ok 1
            if {[tie_value [[$inst findITerm D] getNet]] ne "0"} { lappend broken "$name D untied"; set ok 0 }
            if {[tie_value [[$inst findITerm RESET_B] getNet]] ne "1"} { lappend broken "$name RESET_B untied"; set ok 0 }
            foreach load [chain_loads [[$inst findITerm Q] getNet]] {
                if {[[$load getMTerm] getName] ne "SCD"} {
                    lappend broken "$name Q drives [[$load getInst] getName]"
                    set ok 0
                }
            }
            if {$ok} { lappend flop_domains $clock }
            continue
        }

        if {![regexp {^(.+)_[0-9]+$} $part -> kind] || ![dict exists $plan $kind]} {
            lappend broken "$name is no planned kind"
            continue
        }
        if {$master ne [lindex [dict get $plan $kind] 0]} { lappend broken "$name is $master"; continue }
        if {$is_used} continue
        set ok 1
        if {![$inst isDoNotTouch]} { lappend broken "$name is not kept"; set ok 0 }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [tie_value [$iterm getNet]] ne "0"} {
                lappend broken "$name/[[$iterm getMTerm] getName] untied"
                set ok 0
            }
            if {[$iterm isOutputSignal] && [load_count [$iterm getNet]] > 0} {
                lappend broken "$name/[[$iterm getMTerm] getName] has loads"
                set ok 0
            }
        }
        if {$ok} { dict incr intact_count $kind }
    }

    set whole 1
    dict for {kind entry} $plan {
        set have [expr {[dict exists $intact_count $kind] ? [dict get $intact_count $kind] : 0}]
        set present 0
        foreach inst $insts {
            if {[regexp "^${cluster}_${kind}_\[0-9\]+\$" [$inst getName]]} { incr present }
        }
        if {$present < [lindex $entry 1]} { lappend missing "$cluster $kind $present/[lindex $entry 1]" }
        if {$have == 0} { set whole 0 }
    }
    if {$whole} { dict set full $cluster $flop_domains }
}

verdict cells [expr {[llength $missing] == 0}] \
    "[dict size $clusters] clusters[expr {[llength $missing] ? ", short: [join [lrange $missing 0 9] {; }]" : ""}]"
verdict intact [expr {[llength $broken] == 0}] \
    "[expr {[llength $broken] ? "[llength $broken] faults: [join [lrange $broken 0 9] {; }]" : "every spare not in use is tied, open and kept"}]"
verdict clock [expr {[llength $unclocked] == 0}] \
    "[expr {[llength $unclocked] ? "off their tree or scan enable: [join [lrange $unclocked 0 9] {; }]" : "every spare flop on its domain's tree and on scan_en"}]"

# ---- Area -------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set share [expr {$cell_area > 0 ? $spare_total_area / $cell_area : 1.0}]
verdict area [expr {$share <= $spare_area_share}] \
    [format "%.1f um2 of %.1f um2 standard-cell area, %.2f%% (at most %.2f%%)" \
         $spare_total_area $cell_area [expr {100 * $share}] [expr {100 * $spare_area_share}]]

# ---- Reach ------------------------------------------------------------------

# Cells of the whole clusters, by domain
set points [dict create]
dict for {cluster domains} $full {
    foreach clock $domains {
        foreach inst [dict get $cluster_cells $cluster] {
            dict lappend points $clock [xy_um $inst]
        }
    }
}
set worst 0.0
set worst_name ""
set beyond 0
dict for {name clock} $register_domain {
    lassign [xy_um [$block findInst $name]] x y
    set nearest 1e9
    if {[dict exists $points $clock]} {
        foreach point [dict get $points $clock] {
            set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$d < $nearest} { set nearest $d }
        }
    }
    if {$nearest > $worst} { set worst $nearest; set worst_name $name }
    if {$nearest > $spare_reach} {
        incr beyond
        if {$beyond <= 10} { puts [format "beyond: %s (%s) at %.1f %.1f, %.1f um" $name $clock $x $y $nearest] }
    }
}
# Reach is the plan's target for A0. In a metal revision the clusters whose
# spares are taken are no longer whole, and the figure is given as news only.
set reach_text [format "%d registers, %d whole clusters, farthest %s (%s), %d beyond %.0f um" \
         [dict size $register_domain] [dict size $full] \
         [expr {$worst < 1e9 ? [format "%.1f um" $worst] : "none reached"}] $worst_name $beyond $spare_reach]
if {[llength $used]} {
    puts "INFO reach $reach_text (spares in use)"
} else {
    verdict reach [expr {$beyond == 0 && [dict size $register_domain] > 0}] $reach_text
}

# ---- Use --------------------------------------------------------------------

if {[llength $used]} {
    set idle {}
    foreach name $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [tie_value [$iterm getNet]] ne ""} {
                lappend idle "$name/[[$iterm getMTerm] getName]"
            }
        }
    }
    verdict used [expr {[llength $idle] == 0}] \
        "[llength $used] spares in use: [join $used {, }][expr {[llength $idle] ? "; still tied: [join $idle {, }]" : ""}]"
}

# ---- Counts -----------------------------------------------------------------

set kinds [dict create]
dict for {cluster insts} $clusters {
    foreach inst $insts { dict incr kinds [[$inst getMaster] getName] }
}
puts "spare cells by master:"
dict for {master count} $kinds { puts [format "  %-20s %5d" $master $count] }

if {$failures} {
    puts "spare check: $failures items failed"
    exit 1
}
puts "spare check: every item passed"
