# ------------------------------------------------------------------------------
# property.tcl -- unit copies under a property module
# ------------------------------------------------------------------------------
# Runs inside the prover's work folder, next to gold/, models/, the property
# file and the proof's unit.tcl (gate/ too for a pair), which sets:
#   unit_top      module that is checked
#   unit_params   parameter overrides of unit_top, as name value pairs
#   unit_files    RTL files under rtl/
#   unit_copies   gold and gate for a pair, or the one copy checked
#   unit_expose   internal nets made outputs, as net port pairs
#   unit_cut      nets replaced by inputs, shared by a pair
#   unit_uses     nets whose combinational fan-out is checked
#   unit_stops    nets where that fan-out is not followed further
#   unit_readers  the only registers that fan-out may reach, by output net
#   unit_property property file, whose top module is proof_top
#   unit_reset    proof_top inputs and the values held in the first step

source unit.tcl

proc net_exact {name} {
    return "w:[string map {[ {[[]} ] ?} $name]"
}

# Every bit of a net after splitnets
proc net_bits {name} {
    set exact [net_exact $name]
    return [list $exact "$exact\[\[\]*"]
}

proc selection_size {selection} {
    yosys tee -q -o selection.txt select -count {*}$selection
    set file [open selection.txt]
    set text [read $file]
    close $file
    if {![regexp {([0-9]+) objects} $text -> size]} {
        error "no size in: $text"
    }
    return $size
}

proc read_copy {copy} {
    global unit_top unit_params unit_files
    yosys read_verilog -sv models/sg13g2_slgcp_1.v models/sram_macros.v
    foreach file $unit_files {
        yosys read_verilog -sv $copy/rtl/$file
    }
    set overrides {}
    foreach {name value} $unit_params {
        lappend overrides -chparam $name $value
    }
    yosys hierarchy -check -top $unit_top {*}$overrides
    yosys proc
    yosys flatten
    yosys chformal -remove
}

# ---- Readers of the used nets -------------------------------------------------

# Only the listed registers may sit at the end of the combinational fan-out
# of the used nets, and no output of the unit may. The fan-out is grown one
# step at a time through every alias of a net, and never past a stop.
if {[llength $unit_uses] > 0} {
    read_copy [lindex $unit_copies 0]
    yosys techmap
    yosys opt_clean
    yosys splitnets -ports
    set stops {}
    foreach name $unit_stops {
        lappend stops {*}[net_bits $name]
    }
    yosys select -set stops w:__none__ {*}$stops
    yosys select -set stops @stops %a
    set uses {}
    foreach name $unit_uses {
        lappend uses {*}[net_bits $name]
    }
    yosys select -set cone {*}$uses
    yosys select -assert-min [llength $unit_uses] @cone
    set size 0
    while {1} {
        yosys select -set cone @cone %a %coe1 @stops %d
        set grown [selection_size @cone]
        if {$grown == $size} {
            break
        }
        set size $grown
    }
    yosys log "fan-out of the used nets: $size objects"
    yosys tee -q -o fanout.txt select -list @cone
    yosys select -set ends @cone %co1 @cone %d @stops %d
    yosys tee -q -o readers.txt select -list @ends
    yosys select -assert-none @cone o:* %i

    set allowed {}
    foreach name $unit_readers {
        yosys select -assert-min 1 {*}[net_bits $name]
        lappend allowed {*}[net_bits $name]
    }
    yosys select -set allowed {*}$allowed
    yosys select -set allowed @allowed %a %ci1
    yosys select -assert-none @ends @allowed %d
    foreach name $unit_readers {
        yosys select -assert-min 1 @ends {*}[net_bits $name] %a %ci1 %i
    }
    yosys design -reset
}

# ---- Copies -------------------------------------------------------------------

foreach copy $unit_copies {
    read_copy $copy
    foreach name $unit_cut {
        yosys expose -input [net_exact $name]
    }
    yosys delete t:RM_IHPSG13_*
    yosys delete -port o:*
    yosys cd $unit_top
    foreach {name port} $unit_expose {
        yosys expose [net_exact $name]
        if {$name ne $port} {
            yosys rename $name $port
        }
    }
    yosys cd
    yosys opt_clean
    yosys setundef -undriven -expose
    yosys rename $unit_top $copy
    yosys design -stash $copy
}

# ---- Property -----------------------------------------------------------------

foreach copy $unit_copies {
    yosys design -copy-from $copy -as $copy $copy
}
if {[llength $unit_copies] == 2} {
    yosys miter -equiv -flatten -make_outputs -ignore_gold_x gold gate pair
}
yosys read_verilog -formal $unit_property
yosys hierarchy -check -top proof_top
yosys proc
yosys flatten

# Unit inputs left open in the property module are free in every step. They
# are made so before any optimisation, which would read them as constants.
yosys setundef -undriven -anyseq
foreach {name value} $unit_reset {
    yosys fminit -seq $name "$value,1'bz"
}

# Mapped here, so that constants left undefined by the mapping of index
# arithmetic become free values rather than errors of the model writer.
yosys opt -full
yosys techmap
yosys opt -fast
yosys setundef -anyseq
yosys tee -o proof_stat.txt stat
yosys prep -top proof_top
