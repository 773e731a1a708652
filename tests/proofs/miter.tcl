# ------------------------------------------------------------------------------
# miter.tcl -- unit miter of the original and the mutated RTL
# ------------------------------------------------------------------------------
# Runs inside the prover's work folder, next to gold/, gate/, models/ and the
# proof's unit.tcl, which sets:
#   unit_top      module that holds the change
#   unit_params   parameter overrides of unit_top, as name value pairs
#   unit_files    RTL files under rtl/
#   unit_source   nets that the change drives, one bit each
#   unit_compare  nets compared between the copies
#   unit_cut      nets replaced by inputs that both copies share
#   unit_outside  further nets that must lie outside the change's cone
#   unit_reset    input values held in the first step

source unit.tcl

# Selection patterns match an opening bracket as [[] and a closing one as ?
proc net_exact {name} {
    return "w:[string map {[ {[[]} ] ?} $name]"
}

# Every bit of a net after splitnets
proc net_bits {name} {
    set exact [net_exact $name]
    return [list $exact "$exact\[\[\]*"]
}

proc read_copy {copy} {
    global unit_top unit_params unit_files unit_compare unit_cut unit_outside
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

    foreach name [concat $unit_compare $unit_cut $unit_outside] {
        yosys select -assert-min 1 [net_exact $name]
    }
}

# ---- Cone of the change -------------------------------------------------------

# With the compared nets cut, the change must reach no output of the unit, no
# macro left out of the model, no cut net and no net named outside.
read_copy gate
foreach name $unit_compare {
    yosys expose -cut [net_exact $name]
}
yosys techmap
yosys opt_clean
yosys splitnets -ports

set sources {}
foreach name $unit_source {
    lappend sources {*}[net_bits $name]
}
yosys select -set change {*}$sources
yosys select -assert-min 1 @change

# A net and its aliases are separate wires, so the cone is grown through
# both until it stops growing.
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

yosys select -set cone @change
set size 0
while {1} {
    yosys select -set cone @cone %a %co*
    set grown [selection_size @cone]
    if {$grown == $size} {
        break
    }
    set size $grown
}
yosys log "cone of the change: $size objects"
yosys tee -q -o cone.txt select -list @cone

set compared {}
foreach name $unit_compare {
    yosys select -assert-min 1 {*}[net_bits $name]
    lappend compared {*}[net_bits $name]
}
yosys select -set compared {*}$compared
yosys select -assert-none @cone o:* %i @compared %d
yosys select -assert-none @cone t:RM_IHPSG13_* %i
foreach name [concat $unit_cut $unit_outside] {
    yosys select -set outside {*}[net_bits $name]
    yosys select -assert-min 1 @outside
    yosys select -assert-none @cone @outside %i
}
yosys design -reset

# ---- Copies -------------------------------------------------------------------

foreach copy {gold gate} {
    read_copy $copy
    foreach name $unit_cut {
        yosys expose -input [net_exact $name]
    }
    yosys delete t:RM_IHPSG13_*
    yosys delete -port o:*
    foreach name $unit_compare {
        yosys expose [net_exact $name]
    }
    yosys opt_clean
    yosys setundef -undriven -expose
    yosys rename $unit_top $copy
    yosys design -stash $copy
}

# ---- Miter --------------------------------------------------------------------

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter
foreach {name value} $unit_reset {
    yosys fminit -seq in_$name "$value,1'bz"
}

# Mapped here, so that constants left undefined by the mapping of index
# arithmetic become free values rather than errors of the model writer.
yosys opt -full
yosys techmap
yosys opt -fast
yosys setundef -anyseq
yosys tee -o miter_stat.txt stat
yosys prep -top miter
