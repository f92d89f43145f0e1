# ==============================================================================
# sram_registers.tcl
# Placement of the SRAM interface registers in front of the macro pins
# ==============================================================================
# Every SRAM's read data is registered at once, so each read-data register
# (the register whose D input is an A_DOUT or B_DOUT net) is placed by this
# script in the rows in front of its macro's pin edge, as near to its pin as
# the rows allow, and not buffered. u_dly128's write-data registers (whose Q
# drives an A_DIN net) are placed there too, beside its read-data registers.
# The registers are FIRM through global placement, which then places the rest
# around them, and PLACED again after it (global_place.tcl).
#
# Sourced by floorplan.tcl after the macros and rows exist.

set sram_register_rows 8

proc sram_register_masters_ok {inst} {
    return [string match "sg13g2_*df*" [[$inst getMaster] getName]]
}

# Registers on the nets of a macro's pins: role "read" finds D inputs on
# output pins, role "write" finds Q outputs on input pins named by pattern.
proc sram_interface_registers {macro role pattern} {
    set found {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $pattern $name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] ok px py
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![sram_register_masters_ok $inst]} continue
            set mterm [[$other getMTerm] getName]
            if {($role eq "read" && $mterm eq "D") || ($role eq "write" && $mterm eq "Q")} {
                lappend found [list $px $inst]
            }
        }
    }
    return [lsort -real -index 0 $found]
}

# The rows in front of a macro's pin edge, nearest first, overlapping its span.
proc sram_front_rows {macro count} {
    global block macro_halo dbu
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
        if {[$macro getOrient] eq "R0"} {
            if {[$rbox yMax] > [$box yMin] - $halo} continue
            set distance [expr {[$box yMin] - [$rbox yMax]}]
        } else {
            if {[$rbox yMin] < [$box yMax] + $halo} continue
            set distance [expr {[$rbox yMin] - [$box yMax]}]
        }
        lappend rows [list $distance $row]
    }
    set rows [lsort -integer -index 0 $rows]
    return [lrange $rows 0 [expr {$count - 1}]]
}

# Greedy placement in pin order: each register goes to the row and site that
# is nearest its pin, to the right of what that row already holds.
proc sram_place_registers {macro registers rows_var} {
    global dbu
    upvar $rows_var free
    set placed 0
    foreach entry $registers {
        lassign $entry px inst
        set master [$inst getMaster]
        set width [$master getWidth]
        set best ""
        foreach key [dict keys $free] {
            lassign [dict get $free $key] row distance next
            set rbox [$row getBBox]
            set site [[$row getSite] getWidth]
            set x [expr {$px - $width / 2}]
            set x [expr {[$rbox xMin] + (($x - [$rbox xMin] + $site - 1) / $site) * $site}]
            if {$x < $next} {set x $next}
            if {$x + $width > [$rbox xMax]} continue
            set cost [expr {abs($x + $width / 2 - $px) + $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $key $x [$rbox yMin] [$row getOrient]]
            }
        }
        if {$best eq ""} {
            error "no room in front of [$macro getName] for [$inst getName]"
        }
        lassign $best cost key x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set free $key [lreplace [dict get $free $key] 2 2 [expr {$x + $width}]]
        incr placed
    }
    return $placed
}

set sram_plan {
    u_win.u_sram    {{read A_DOUT*}}
    u_coef.u_sram   {{read A_DOUT*}}
    u_dly128.u_sram {{read A_DOUT*} {write A_DIN*}}
    u_dly64.u_sram  {{read A_DOUT*}}
    u_buf.u_sram    {{read B_DOUT*}}
    u_spec.u_sram   {{read A_DOUT*}}
}
set sram_register_report ""
dict for {name roles} $sram_plan {
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
        error "no macro $name"
    }
    set free [dict create]
    set index 0
    foreach entry [sram_front_rows $macro $sram_register_rows] {
        lassign $entry distance row
        dict set free $index [list $row $distance 0]
        incr index
    }
    if {[dict size $free] == 0} {
        error "no rows in front of $name"
    }
    foreach role $roles {
        lassign $role kind pattern
        set registers [sram_interface_registers $macro $kind $pattern]
        if {[llength $registers] == 0} {
            error "no $kind registers on $pattern of $name"
        }
        set placed [sram_place_registers $macro $registers free]
        append sram_register_report [format "%-16s %-5s %-8s %3d registers placed\n" $name $kind $pattern $placed]
    }
}
puts -nonewline $sram_register_report
set handle [open $reports/sram_registers.txt w]
puts -nonewline $handle $sram_register_report
close $handle
