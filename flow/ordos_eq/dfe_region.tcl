# ==============================================================================
# dfe_region.tcl
# Placement region of the DFE's decision loop, found by query
# ==============================================================================
# The decision loop is the decision copies, the loop-operand copies, the
# partial-sum chain, the tap multiples and tap history, the slicer, and every
# gate in the fan-in of those registers back to the next register. Global
# placement keeps these cells in one region in the south-west of the core:
# the filter output arrives from the reorder buffer u_buf, whose west end is
# at x = 480 um, and the symbols leave by the m_axis pins, which follow the
# s_axis pins on the south edge from its west end. The region is sized from
# the cells' area at the loop's own density and stands on top of u_buf's halo
# from the core's west edge. It guides global placement only: it is removed
# after it, so that repair and clock buffers may stand anywhere.
#
# proc dfe_loop_cells returns the cells; proc dfe_region_create and
# dfe_region_remove set up and take down the region and its group.

set dfe_loop_patterns {
    u_dfe.g_copy*
    u_dfe.g_sum*
    u_dfe.g_base*
    u_dfe.g_tap*.u_tap.multiple*
    u_dfe.g_tap*.u_tap.g_registered*
    u_dfe.g_tap*.u_tap.history_out*
    u_dfe.slice_z_q*
}
set dfe_region_density 0.60

proc dfe_is_register {master} {
    return [string match "sg13g2_*df*" [$master getName]]
}

proc dfe_loop_cells {} {
    global dfe_loop_patterns
    set block [ord::get_db_block]
    set seeds {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![dfe_is_register $master]} continue
        set name [$inst getName]
        foreach pattern $dfe_loop_patterns {
            if {[string match $pattern $name]} {
                lappend seeds $inst
                break
            }
        }
    }
    if {[llength $seeds] == 0} {
        error "no register of the decision loop matches the patterns"
    }
    set member [dict create]
    foreach inst $seeds {
        dict set member [$inst getName] $inst
    }
    # Walk back from every register input through gates to the next register.
    set queue $seeds
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set dinst [$driver getInst]
                    set dmaster [$dinst getMaster]
                    if {[$dmaster isBlock] || [dfe_is_register $dmaster]} continue
                    if {[dict exists $member [$dinst getName]]} continue
                    dict set member [$dinst getName] $dinst
                    lappend next $dinst
                }
            }
        }
        set queue $next
    }
    return [dict values $member]
}

proc dfe_region_create {} {
    global dfe_region_density macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells [dfe_loop_cells]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set buf [$block findInst u_buf.u_sram]
    if {$buf eq "NULL"} {
        error "u_buf.u_sram is not in the design"
    }
    set x0 [$core xMin]
    set y0 [expr {[[$buf getBBox] yMax] + round($macro_halo * $dbu)}]
    # Twice as wide as high, for the 24 taps side by side.
    set needed [expr {$area / $dfe_region_density}]
    set height [expr {sqrt($needed / 2.0)}]
    set width  [expr {$needed / $height}]
    set x1 [expr {$x0 + round($width * $dbu)}]
    set y1 [expr {$y0 + round($height * $dbu)}]
    set region [odb::dbRegion_create $block dfe_loop]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region dfe_loop]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "dfe_loop region: %d cells, %.0f um2, box %.2f %.2f %.2f %.2f um, density %.2f" \
        [llength $cells] $area [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $dfe_region_density]
    return $region
}

proc dfe_region_remove {} {
    set block [ord::get_db_block]
    set group [$block findGroup dfe_loop]
    if {$group ne "NULL"} {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    set region [$block findRegion dfe_loop]
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}
