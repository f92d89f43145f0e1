# ==============================================================================
# image.tcl
# Die, macros, cells and pins of a stage database
# ==============================================================================

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode density
if {[info exists ::env(IMAGE_MODE)] && $::env(IMAGE_MODE) ne ""} {
    set mode $::env(IMAGE_MODE)
}
if {$mode ni {density units}} {
    error "IMAGE_MODE must be density or units, not $mode"
}

# ------------------------------------------------------------------------------
# Units of the cells
# ------------------------------------------------------------------------------
# Synthesis keeps the hierarchy only in the names of registers, their tie
# cells and a few gates. Every other gate is named _<number>_ and takes the
# unit of the nearest named cell in its fan-out, walking back from the named
# cells through gates and buffers to the next register. Gates that reach no
# named cell (ports, macro inputs, unused outputs) then take the unit of
# their drivers. Buffers are walked through but keep no unit, so repair,
# hold and clock buffers stay in the grey class.
proc name_unit {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc is_register {master} {
    return [string match "sg13g2_*df*" [$master getName]]
}

proc is_anonymous {inst} {
    set master [$inst getMaster]
    return [expr {[string match "_*" [$inst getName]] && ![is_register $master]
        && ![string match "sg13g2_tie*" [$master getName]] && [$master getType] eq "CORE"}]
}

proc walk {queue direction} {
    upvar unit unit how how
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set label [dict get $unit $inst]
            foreach iterm [$inst getITerms] {
                if {$direction eq "fanin" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {$direction eq "fanin" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set neighbour [$other getInst]
                    if {[dict exists $unit $neighbour]} continue
                    set master [$neighbour getMaster]
                    if {[$master isBlock] || [is_register $master] || [$master getType] ne "CORE"} continue
                    if {[name_unit [$neighbour getName]] ne ""} continue
                    dict set unit $neighbour $label
                    if {[is_anonymous $neighbour]} {
                        dict set how $neighbour $direction
                    }
                    lappend next $neighbour
                }
            }
        }
        set queue $next
    }
}

set unit [dict create]
set how [dict create]
if {$mode eq "units"} {
    set cells {}
    foreach inst [$block getInsts] {
        set label [name_unit [$inst getName]]
        if {$label eq ""} continue
        dict set unit $inst $label
        if {![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    walk $cells fanin
    walk [dict keys $unit] fanout
}

# ------------------------------------------------------------------------------
# Decision loop outline
# ------------------------------------------------------------------------------
# Global placement removes the region once it has been used, so later
# databases give the bounding box of the loop's registers instead.
set loop {}
if {$mode eq "units"} {
    set region [$block findRegion dfe_loop]
    if {$region ne "NULL"} {
        foreach box [$region getBoundaries] {
            lappend loop [list region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } else {
        source [file join [file dirname [info script]] .. ordos_eq dfe_region.tcl]
        set x0 {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![dfe_is_register $master]} continue
            set name [$inst getName]
            foreach pattern $dfe_loop_patterns {
                if {![string match $pattern $name]} continue
                set box [$inst getBBox]
                if {$x0 eq ""} {
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                }
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
                break
            }
        }
        if {$x0 eq ""} {
            error "no register of the decision loop matches the patterns"
        }
        lappend loop [list registers $x0 $y0 $x1 $y1]
    }
}

# ------------------------------------------------------------------------------
# Data
# ------------------------------------------------------------------------------
set handle [open $::env(IMAGE_DATA) w]

set die [$block getDieArea]
puts $handle "die [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"

# Spare cells are written with their group in place of a unit, so that both
# modes can ring each group.
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set bounds "[expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    if {[regexp {^spare_([0-9]{2})_} [$inst getName] -> group]} {
        puts $handle "spare $bounds $group"
        continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set line "$kind $bounds"
    if {$mode eq "units"} {
        set label [name_unit [$inst getName]]
        set source name
        if {$label eq "" && [dict exists $how $inst]} {
            set label [dict get $unit $inst]
            set source [dict get $how $inst]
        }
        if {$label eq ""} {
            set label -
            set source -
        }
        append line " [$master getName] [$master getType] $label $source"
    }
    puts $handle $line
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            puts $handle "pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
        }
    }
}

foreach outline $loop {
    lassign $outline source x0 y0 x1 y1
    puts $handle "loop [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $source"
}
close $handle
