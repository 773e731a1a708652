#------------------------------------------------------------------------------
# synth_grade.tcl
# Synthesis of a speed grade with gatesyn
#------------------------------------------------------------------------------

# A grade's constraint files source the shared ones of constraints/, and
# gatesyn lets an SDC read only in its own folder and in those that
# -read_dir names, so the project folder is named too. flow/grade.tcl runs
# this script, and its read_sdc sends each file to the grade's own. The
# synthesis script itself is SYNTH_GRADE_SCRIPT.
rename read_sdc ::synth_grade_read_sdc
proc read_sdc {args} {
    uplevel 1 [list ::synth_grade_read_sdc -read_dir [pwd] {*}$args]
}

source $::env(SYNTH_GRADE_SCRIPT)
