# ==============================================================================
# stage.tcl
# Runs a compact derivative stage for the spare-cell derivative
# ==============================================================================

# STAGE names a stage script as for the compact derivative, whose stage.tcl
# runs it with the derivative's settings. spares.tcl is this folder's own
# stage. Every stage runs release 2.0's scripts. The constraint check is set
# up again below each time common.tcl is read.
set spare_dir [file normalize [file dirname [info script]]]

rename source spare_source_file
proc source {args} {
    uplevel 1 [list spare_source_file {*}$args]
    if {[file tail [lindex $args end]] eq "common.tcl"} {
        uplevel #0 [list spare_source_file [file join $::spare_dir constraints.tcl]]
    }
}

# A file of this folder with the stage's name wraps commands of that stage,
# and is read before the stage runs.
if {$::env(STAGE) eq "spares.tcl"} {
    source [file join $spare_dir spares.tcl]
} else {
    if {[file exists [file join $spare_dir $::env(STAGE)]]} {
        source [file join $spare_dir $::env(STAGE)]
    }
    source [file join $spare_dir .. ordos_eq_compact stage.tcl]
}
