# ==============================================================================
# global_place.tcl
# Scan stitching, port buffers and global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl

open_stage 2_floorplan
set_dont_use $dont_use
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Decision loop region
# ------------------------------------------------------------------------------
source $root/flow/ordos_eq/dfe_region.tcl
dfe_region_create

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A quick placement without ports gives the locations that order the chains.
global_placement -skip_io -density $place_density
source $root/flow/ordos_eq/scan.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# With a region, the timing-driven placer's buffering stops the program
# (seen here: a crash after RSZ-2008 in its first timing-driven iteration),
# so the placement with the region is driven by wire length. The region is
# then removed, and the timing-driven placement starts from that result.
global_placement -density $place_density
dfe_region_remove
global_placement -timing_driven -skip_initial_place -density $place_density

# The soft blockage over a macro channel keeps most cells out, but global
# placement ends with some overflow, and the legalizer takes free sites in a
# channel for cells that it cannot seat beside it. Every cell in a channel
# but the fixed SRAM registers is moved 20 um past the nearer end of the
# channel, and the legalizer then runs with a hard blockage over it.
set channel_clearance [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set channels {}
set moved 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set center [expr {$x + [$master getWidth] / 2}]
        if {$x + [$master getWidth] <= [$box xMin] || $x >= [$box xMax] || $y + [$master getHeight] <= [$box yMin] || $y >= [$box yMax]} continue
        if {$center - [$box xMin] < [$box xMax] - $center} {
            set x [expr {[$box xMin] - [$master getWidth] - $channel_clearance}]
        } else {
            set x [expr {[$box xMax] + $channel_clearance}]
        }
        $inst setLocation $x $y
        incr moved
    }
}
puts "cells moved out of macro channels: $moved"

set hard {}
foreach channel $channels {
    lappend hard [odb::dbBlockage_create $block {*}$channel]
}
detailed_placement
foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
}

# The SRAM interface registers were fixed for placement; from here on the
# legalizer and repair treat them as any placed cell.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
global_connect
check_supplies
check_constraints
estimate_parasitics -placement
report_stage 3_1_global

save_stage 3_1_global
