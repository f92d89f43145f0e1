# ==============================================================================
# route_demand_layout.tcl
# Die, macros and spare groups for the demand map
# ==============================================================================

foreach name {LAYOUT_DB LAYOUT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix $::env(LAYOUT_OUT)

# Die and units
set die [$block getDieArea]
set handle [open ${prefix}_die.txt w]
puts $handle "dbu [expr {int($dbu)}]"
puts $handle "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
close $handle

# Macros
set handle [open ${prefix}_macros.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle "[expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getName]"
}
close $handle

# Spare group centres
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {![dict exists $groups $group]} {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set handle [open ${prefix}_spares.txt w]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] x0 y0 x1 y1
    puts $handle "[expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $group"
}
close $handle
puts "[dict size $groups] spare groups"
