# ==============================================================================
# macros.tcl
# SRAM placement, halos and legality
# ==============================================================================

# Every SRAM has its pins on the lower edge in R0, so R0 faces the pins south
# and MX faces them north.
set macro_plan {
    u_win    {RM_IHPSG13_1P_256x32_c2_bm_bist R0}
    u_dly128 {RM_IHPSG13_1P_64x64_c2_bm_bist  R0}
    u_coef   {RM_IHPSG13_1P_256x48_c2_bm_bist R0}
    u_dly64  {RM_IHPSG13_1P_64x64_c2_bm_bist  R0}
    u_buf    {RM_IHPSG13_2P_256x32_c2_bm_bist MX}
    u_spec   {RM_IHPSG13_1P_256x32_c2_bm_bist MX}
}
set buf_west 480.0
set row_gap  [expr {2 * $macro_halo}]

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $macro_plan $unit]} {
        error "macro [$inst getName] ([[$inst getMaster] getName]) is not in the floorplan"
    }
    dict set macros $unit $inst
}
dict for {unit plan} $macro_plan {
    lassign $plan master orient
    if {![dict exists $macros $unit]} {
        error "no macro found for $unit"
    }
    set found [[[dict get $macros $unit] getMaster] getName]
    if {$found ne $master} {
        error "$unit is $found, the floorplan expects $master"
    }
}

proc macro_size {unit} {
    global macros dbu
    set master [[dict get $macros $unit] getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------
set core   [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

lassign [macro_size u_win]    win_w    win_h
lassign [macro_size u_dly128] dly_w    dly_h
lassign [macro_size u_coef]   coef_w   coef_h
lassign [macro_size u_buf]    buf_w    buf_h
lassign [macro_size u_spec]   spec_w   spec_h

# North row, flush with the top of the core, the delay pair centred between
# the window and coefficient memories.
set win_x   $core_x0
set coef_x  [expr {$core_x1 - $coef_w}]
set dly_x   [expr {$win_x + $win_w + ($coef_x - $win_x - $win_w - $dly_w) / 2}]
set north_gap [expr {$dly_x - $win_x - $win_w}]
if {$north_gap < $row_gap} {
    error [format "north row needs %.1f um more core width" [expr {2 * ($row_gap - $north_gap)}]]
}

# u_dly64 faces the same way as u_dly128, with its top edge one keep-out below
# the pin edge of u_dly128, so only u_dly128's pins face that channel.
set dly128_y [expr {$core_y1 - $dly_h}]
set dly64_y  [expr {$dly128_y - $pin_edge_keepout - $dly_h}]

# South row, flush with the bottom of the core, pins facing north.
set buf_x  $buf_west
set spec_x [expr {$buf_x + $buf_w + $row_gap}]
if {$spec_x + $spec_w > $core_x1} {
    error "south row runs past the east edge of the core"
}

set positions [dict create \
    u_win    [list $win_x  [expr {$core_y1 - $win_h}]] \
    u_dly128 [list $dly_x  $dly128_y] \
    u_coef   [list $coef_x [expr {$core_y1 - $coef_h}]] \
    u_dly64  [list $dly_x  $dly64_y] \
    u_buf    [list $buf_x  $core_y0] \
    u_spec   [list $spec_x $core_y0]]

# ------------------------------------------------------------------------------
# Place
# ------------------------------------------------------------------------------
# Positions are snapped down to the 5 nm manufacturing grid.
dict for {unit plan} $macro_plan {
    lassign $plan master orient
    set inst [dict get $macros $unit]
    lassign [dict get $positions $unit] x y
    set x [expr {floor($x * 200.0) / 200.0}]
    set y [expr {floor($y * 200.0) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-9s %-32s %-3s %9.3f %9.3f" $unit $master $orient $x $y]
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------
# Rows are cut around every macro, which gives each a hard halo. The gap
# between u_buf and u_spec is exactly two halos wide, so it holds no cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Channel above u_dly64
# ------------------------------------------------------------------------------
# u_dly128's pins face the 80 um channel between it and u_dly64, which is
# closed below by u_dly64 and open only at its two ends. Data flow gives the
# channel no logic but u_dly128's own: its read-data and write-data
# registers, which sram_registers.tcl places in front of its pins, and their
# wires. The first engine stage that reads them lies outside, beyond the
# channel's ends and under u_dly64, where u_dly64's own pins face. Run 11
# left the channel open and the placer filled it with the partial sums of
# DFE taps 19 and 20, whose nets then ran round u_dly64 (-1.988 ns). A soft
# blockage over the whole channel keeps global placement out of it, and still
# lets the clock tree and repair put buffers for the registers there.
proc channel_box {upper lower} {
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    return [list [expr {max([$top xMin], [$bottom xMin])}] [$bottom yMax] \
                 [expr {min([$top xMax], [$bottom xMax])}] [$top yMin]]
}
set macro_channels [dict create u_dly128 [channel_box [dict get $macros u_dly128] [dict get $macros u_dly64]]]
dict for {owner box} $macro_channels {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    puts [format "channel of %s: soft blockage %.2f %.2f %.2f %.2f um" $owner \
        {*}[lmap v $box {expr {double($v) / $dbu}}]]
}

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------
# Each macro must lie in the core on the manufacturing grid, overlap no other
# macro, and keep every other macro out of the strip in front of its pins.
proc pin_front {inst} {
    global pin_edge_keepout dbu
    set box [$inst getBBox]
    set depth [expr {round($pin_edge_keepout * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        return [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    }
    return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set grid [expr {round(0.005 * $dbu)}]
dict for {unit inst} $macros {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$unit lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        error "$unit is off the manufacturing grid"
    }
    dict for {other other_inst} $macros {
        if {$other eq $unit} continue
        set other_box [$other_inst getBBox]
        set other_rect [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
        if {[overlaps $rect $other_rect]} {
            error "$unit overlaps $other"
        }
        if {[overlaps [pin_front $inst] $other_rect]} {
            error "$other stands within $pin_edge_keepout um of the pins of $unit"
        }
    }
}
