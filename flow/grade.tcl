#------------------------------------------------------------------------------
# grade.tcl
# Runs one stage script for a speed grade with the grade's own constraints
# and settings
#------------------------------------------------------------------------------

# A speed grade builds the same stages from the same scripts. Its folder,
# GRADE_DIR, holds only what differs:
#   constraints/MODE.sdc      read in place of constraints/MODE.sdc
#   constraints/eco_MODE.sdc  read in place of eco/MODE.sdc
#   settings/STAGE.tcl        sourced right after flow/settings/STAGE.tcl,
#                             so that it overrides single settings
# Every other file is read as it is. The stage script is GRADE_SCRIPT.

set ::grade_dir $::env(GRADE_DIR)
if {![file isdirectory $::grade_dir]} { error "grade folder $::grade_dir not found" }

# The grade's file for a constraint file, or the file itself
proc grade_constraint {path} {
    set tail [file tail $path]
    switch -glob -- $path {
        constraints/*.sdc { set own $::grade_dir/constraints/$tail }
        eco/*.sdc         { set own $::grade_dir/constraints/eco_$tail }
        default           { return $path }
    }
    if {[file exists $own]} { return $own }
    return $path
}

rename read_sdc ::grade_read_sdc
proc read_sdc {args} {
    set path [lindex $args end]
    set own [grade_constraint $path]
    if {$own ne $path} { puts "grade: constraints $path read as $own" }
    uplevel 1 [list ::grade_read_sdc {*}[lrange $args 0 end-1] $own]
}

# Settings are sourced in the caller's frame, as a plain source would.
rename source ::grade_source
proc source {args} {
    set path [lindex $args end]
    set result [uplevel 1 [list ::grade_source {*}$args]]
    if {[string match flow/settings/*.tcl $path]} {
        set own $::grade_dir/settings/[file tail $path]
        if {[file exists $own]} {
            uplevel 1 [list ::grade_source $own]
            puts "grade: settings $own sourced after $path"
        }
    }
    return $result
}

source $::env(GRADE_SCRIPT)
