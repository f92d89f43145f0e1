# ==============================================================================
# views.tcl
# Hand-off views of the final layout
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/corner_spef.tcl

set view  $::env(VIEW)
set views $build/views
file mkdir $views
read_db $build/6_final.odb

# ------------------------------------------------------------------------------
# Abstract and pin plan
# ------------------------------------------------------------------------------
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set rows  {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set edge [lindex [lsort -real -index 1 [list \
                    [list west  [expr {$x - [$die xMin]}]] \
                    [list east  [expr {[$die xMax] - $x}]] \
                    [list south [expr {$y - [$die yMin]}]] \
                    [list north [expr {[$die yMax] - $y}]]]] 0 0]
                set along [expr {$edge in {south north} ? $x : $y}]
                lappend rows [list [lsearch {south west north east} $edge] $along [$bterm getName] \
                    [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }

    # South pins west to east, west pins south to north.
    set handle [open $views/$design.pins.txt w]
    puts $handle [format "%-20s %-9s %-6s %-7s %9s %9s %9s %9s" pin direction edge layer x0_um y0_um x1_um y1_um]
    foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
        puts $handle [format "%-20s %-9s %-6s %-7s %9.3f %9.3f %9.3f %9.3f" {*}[lrange $row 2 end]]
    }
    close $handle
    exit
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------
# One corner a session, because with several loaded the fast model would get
# the slow clock-to-output. The SDC has no driving cells, which the model
# would otherwise count into every arc.
define_corners $view
foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $views/${design}_views.sdc
set_propagated_clock [all_clocks]

# The corner's SPEF carries sign-off's capacitance scale in its unit line,
# and the model is timed on exactly that file.
set scale [format %g [dict get $::corner_cap_scale $view]]
set spef  $views/${design}_$view.spef
if {[llength [exec sed -n {/^\*C_UNIT 1 PF$/=} $build/6_final.spef]] != 1} {
    error "$build/6_final.spef has no single line '*C_UNIT 1 PF' to scale"
}
exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build/6_final.spef > $spef
read_spef $spef

# Mean register clock arrival, which the port budgets of the SDC count from.
set handle [open $views/${design}_$view.clocks.txt w]
puts $handle [format "%-12s %s" corner $view]
puts $handle [format "%-12s %s" parasitics [file tail $spef]]
puts $handle [format "%-12s %s" cap_scale $scale]
puts $handle [format "%-12s %s" clock mean_ns]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts $handle [format "%-12s %.4f" $name [mean_clock_arrival $name]]
}
close $handle

write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
