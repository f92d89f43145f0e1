# ==============================================================================
# spares.tcl
# Spare-cell groups on release 2.0's global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl

set ::clock_tree_built 0
read_db $spare_base/3_1_global.odb
read_corners
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
# Each cell of a group with its input pins. The pins are shared out to tie
# cells of at most spare_tie_pins each, and a tie cell goes in the row just
# ahead of the first cell it ties.
set group_cells {}
dict for {name count} $spare_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    for {set n 0} {$n < $count} {incr n} {
        lappend group_cells [list $name $n $inputs]
    }
}
set tie_master [[ord::get_db] findMaster $spare_tie]

set layout {}
set ties {}
set tie_load $spare_tie_pins
foreach cell $group_cells {
    lassign $cell name n inputs
    set pins {}
    foreach pin $inputs {
        if {$tie_load == $spare_tie_pins} {
            set tie [llength $ties]
            lappend ties $tie
            lappend layout [list tie $tie]
            set tie_load 0
        }
        lappend pins [list $pin $tie]
        incr tie_load
    }
    lappend layout [list cell $name $n $pins]
}

proc layout_width {item} {
    global tie_master
    if {[lindex $item 0] eq "tie"} {
        return [$tie_master getWidth]
    }
    return [[[ord::get_db] findMaster [lindex $item 1]] getWidth]
}

# The items are dealt out to spare_group_rows rows of about equal length.
set total 0
foreach item $layout {
    incr total [layout_width $item]
}
set row_target [expr {double($total) / $spare_group_rows}]
set row_items [lrepeat $spare_group_rows {}]
set row_lengths [lrepeat $spare_group_rows 0]
set row 0
foreach item $layout {
    if {[lindex $row_lengths $row] >= $row_target && $row < $spare_group_rows - 1} {
        incr row
    }
    lset row_items $row [concat [lindex $row_items $row] [list $item]]
    lset row_lengths $row [expr {[lindex $row_lengths $row] + [layout_width $item]}]
}
set group_width 0
foreach length $row_lengths {
    set group_width [expr {max($group_width, $length)}]
}
puts [format "spare group: %d cells, %d tie cells, %.2f um wide in %d rows" \
    [llength $group_cells] [llength $ties] [expr {double($group_width) / $dbu}] $spare_group_rows]

# ------------------------------------------------------------------------------
# Free row spans
# ------------------------------------------------------------------------------
# Rows are cut around every macro and its halo, so a row segment is free
# ground. A channel's soft blockage is taken out of it too, because the
# legalizer would seat the spares there. A span holds a group where
# spare_group_rows segments stand on top of each other.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set segments {}
set row_orients {}
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    dict set row_orients [$box yMin] [$db_row getOrient]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$by1 <= [$box yMin] || $by0 >= [$box yMax]} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                lappend cut $piece
                continue
            }
            if {$bx0 > $x0} { lappend cut [list $x0 $bx0] }
            if {$bx1 < $x1} { lappend cut [list $bx1 $x1] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        dict lappend segments [$box yMin] $piece
    }
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# spans: {x0 x1 y0} for each stack of rows that starts at y0
set spans {}
foreach y0 [lsort -integer [dict keys $segments]] {
    set common [dict get $segments $y0]
    for {set level 1} {$level < $spare_group_rows} {incr level} {
        set y [expr {$y0 + $level * $row_height}]
        if {![dict exists $segments $y]} {
            set common {}
            break
        }
        set next {}
        foreach a $common {
            foreach b [dict get $segments $y] {
                set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
                set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
                if {$x1 > $x0} { lappend next [list $x0 $x1] }
            }
        }
        set common $next
    }
    foreach piece $common {
        lassign $piece x0 x1
        if {$x1 - $x0 >= $group_width} {
            lappend spans [list $x0 $x1 $y0]
        }
    }
}

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------
# The core is divided into cells of at most spare_pitch on a side, with a
# group at the centre of each. A centre that has no free span under it moves
# to the nearest one.
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch       [expr {round($spare_pitch * $dbu)}]
set columns     [expr {int(ceil(double($core_width) / $pitch))}]
set lines       [expr {int(ceil(double($core_height) / $pitch))}]
set step_x      [expr {double($core_width) / $columns}]
set step_y      [expr {double($core_height) / $lines}]
set stack       [expr {$spare_group_rows * $row_height}]

set groups {}
set moved 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set px [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set py [expr {[$core yMin] + ($line + 0.5) * $step_y}]
        set best {}
        foreach span $spans {
            lassign $span x0 x1 y0
            set cx [expr {min(max($px, $x0 + $group_width / 2.0), $x1 - $group_width / 2.0)}]
            set cy [expr {$y0 + $stack / 2.0}]
            set distance [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $y0 $cy]
            }
        }
        lassign $best distance cx y0 cy
        # A point within a stack's height of its group counts as in place.
        set is_moved [expr {$distance > $stack}]
        incr moved $is_moved
        lappend groups [list [format %02d [llength $groups]] $px $py $cx $y0 $is_moved]
    }
}
puts "spare grid: $columns by $lines points, [format %.2f [expr {$step_x / $dbu}]] by [format %.2f [expr {$step_y / $dbu}]] um, $moved moved to a free row"

# ------------------------------------------------------------------------------
# Spare instances
# ------------------------------------------------------------------------------
# Every input is tied low through a tie cell of the group, and every output
# is left open. The registers are thereby held in reset with their clock low.
# The gates, buffers and tie cells are dont_touch so that no repair removes
# or resizes them; the registers are not, since a dont_touch register stops
# the tree builder.
set low_pin [lindex $tie_low 1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set table {}
foreach group $groups {
    lassign $group label px py cx y0 is_moved
    set tie_nets {}
    foreach tie $ties {
        set net [odb::dbNet_create $block spare_${label}_tie_$tie]
        set inst [odb::dbInst_create $block $tie_master spare_${label}_tielo_$tie]
        [$inst findITerm $low_pin] connect $net
        lappend tie_nets $net
    }
    set count 0
    for {set level 0} {$level < $spare_group_rows} {incr level} {
        set x [expr {round(($cx - [lindex $row_lengths $level] / 2.0) / $site_width) * $site_width}]
        set y [expr {$y0 + $level * $row_height}]
        foreach item [lindex $row_items $level] {
            if {[lindex $item 0] eq "tie"} {
                set inst [$block findInst spare_${label}_tielo_[lindex $item 1]]
            } else {
                lassign $item kind name n pins
                set cell [string range $name [string length sg13g2_] end]
                set master [[ord::get_db] findMaster $name]
                set inst [odb::dbInst_create $block $master spare_${label}_${cell}_$n]
                foreach pin $pins {
                    lassign $pin pin_name tie
                    [$inst findITerm $pin_name] connect [lindex $tie_nets $tie]
                }
                incr count
            }
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }
    lappend table [format "%-5s %10.2f %10.2f %10.2f %10.2f %5s %5d %5d" $label \
        [expr {$px / $dbu}] [expr {$py / $dbu}] [expr {$cx / $dbu}] [expr {($y0 + $stack / 2.0) / $dbu}] \
        [expr {$is_moved ? "yes" : "no"}] $count [llength $ties]]
}

# The supplies are joined before dont_touch is set, which global_connect
# skips.
global_connect

set spare_insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
foreach name $spare_insts {
    if {![string match *_sdfrbp_* $name]} {
        set_dont_touch [get_cells $name]
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts "spare instances: [llength $spare_insts] in [llength $groups] groups"

set handle [open $reports/spares.txt w]
puts $handle [format "%-5s %10s %10s %10s %10s %5s %5s %5s" group grid_x grid_y x y moved cells ties]
puts $handle [join $table \n]
close $handle

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
global_connect
check_supplies
check_constraints
estimate_parasitics -placement
report_stage 3_1_global

save_stage 3_1_global
