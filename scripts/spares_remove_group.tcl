# ==============================================================================
# spares_remove_group.tcl
# Copy of a database less one spare group
# ==============================================================================

foreach name {SPARES_DB SPARES_OUT SPARES_GROUP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
}
if {![regexp {^\d+$} $::env(SPARES_GROUP)]} {
    error "SPARES_GROUP=$::env(SPARES_GROUP) is not a group number"
}
set group [format %02d [scan $::env(SPARES_GROUP) %d]]

read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# odb refuses to destroy a dont_touch object, and the group's nets and cells
# are dont_touch, so that is cleared first, nets before cells.
set nets {}
foreach net [$block getNets] {
    if {[string match spare_${group}_tie_* [$net getName]]} {
        lappend nets $net
    }
}
set insts {}
foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
        lappend insts $inst
    }
}
if {[llength $insts] == 0} {
    error "no spare group $group in $::env(SPARES_DB)"
}
foreach net $nets {
    $net setDoNotTouch 0
}
foreach inst $insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts "removed spare group $group: [llength $insts] cells and [llength $nets] tie nets"

write_db $::env(SPARES_OUT)
