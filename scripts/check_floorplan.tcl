# ==============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of the placed design
# ==============================================================================

# CHECK_SETUP names the settings of the layout under check, 1.x's by default.
if {[info exists ::env(CHECK_SETUP)]} {
    source $::env(CHECK_SETUP)
} else {
    source [file join [file dirname [info script]] .. flow ordos_eq setup.tcl]
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_1_global.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set failures 0
set checks   0
proc result {name ok detail} {
    global failures checks
    incr checks
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

puts "checking $database"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
# A fixed slot must match to 0.01 um and stay 2:1 within one site.
if {[info exists die_plan]} {
    lassign $die_plan plan_width plan_height
    result outline [expr {abs($die_width - $plan_width) < 0.01 && abs($die_height - $plan_height) < 0.01 && \
        abs($die_width - $outline_ratio * $die_height) <= 0.48}] \
        [format "die %.2f x %.2f um, slot %.2f x %.2f um" $die_width $die_height $plan_width $plan_height]
} else {
    result outline [expr {abs($die_width - $outline_ratio * $die_height) < 0.01}] \
        [format "die %.2f x %.2f um" $die_width $die_height]
}

# The starting utilization counts the floorplan's cells and macros, as the
# floorplan stage recorded them, over this core.
# The report must be the one of this layout: its die line must match the
# database's die, or the check stops with an error.
set recorded {}
set handle [open $reports/floorplan.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(standard cells|macros) \(um2\)\s+([0-9.eE+-]+)} $line -> label value]} {
        dict set recorded $label $value
    }
    if {[regexp {^die \(um\)\s+([0-9.]+) x ([0-9.]+)} $line -> report_width report_height]} {
        dict set recorded die [list $report_width $report_height]
    }
}
close $handle
foreach label {"standard cells" macros die} {
    if {![dict exists $recorded $label]} {
        error "$reports/floorplan.txt has no line for $label"
    }
}
lassign [dict get $recorded die] report_width report_height
if {abs($report_width - $die_width) >= 0.01 || abs($report_height - $die_height) >= 0.01} {
    error [format "%s/floorplan.txt is of a die of %.2f x %.2f um, not of this database's %.2f x %.2f um" \
        $reports $report_width $report_height $die_width $die_height]
}
set starting [expr {([dict get $recorded "standard cells"] + [dict get $recorded macros]) / ($core_width * $core_height)}]
result utilization [expr {$starting <= $utilization && $starting > $utilization - 0.01}] \
    [format "starting %.4f, target %.2f" $starting $utilization]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "     now %.4f with the flow's own cells" [expr {$placed_area / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set plan {
    u_win    {RM_IHPSG13_1P_256x32_c2_bm_bist R0 north}
    u_dly128 {RM_IHPSG13_1P_64x64_c2_bm_bist  R0 north}
    u_coef   {RM_IHPSG13_1P_256x48_c2_bm_bist R0 north}
    u_dly64  {RM_IHPSG13_1P_64x64_c2_bm_bist  MX south}
    u_buf    {RM_IHPSG13_2P_256x32_c2_bm_bist MX south}
    u_spec   {RM_IHPSG13_1P_256x32_c2_bm_bist MX south}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}
result macro_count [expr {[dict size $macros] == [dict size $plan]}] "[dict size $macros] macros"

dict for {unit entry} $plan {
    lassign $entry master orient row
    if {![dict exists $macros $unit]} {
        result "macro $unit" 0 missing
        continue
    }
    set inst [dict get $macros $unit]
    set box [$inst getBBox]
    set ok [expr {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orient}]
    switch $row {
        north { set ok [expr {$ok && [$box yMax] == [$core yMax]}] }
        south { set ok [expr {$ok && [$box yMin] == [$core yMin]}] }
    }
    result "macro $unit" $ok [format "%s %s at %.2f %.2f" [[$inst getMaster] getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# West to east order of both rows.
foreach {row units} {north {u_win u_dly128 u_coef} south {u_buf u_spec u_dly64}} {
    set order {}
    foreach unit $units {
        lappend order [[[dict get $macros $unit] getBBox] xMin]
    }
    result ${row}_row_order [expr {$order eq [lsort -integer $order]}] [join $units ", "]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# No macro in the strip in front of another's pins, and no cell in a halo.
set depth [expr {round($pin_edge_keepout * $dbu)}]
set intruders {}
dict for {unit inst} $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
        set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    lassign $front fx0 fy0 fx1 fy1
    dict for {other other_inst} $macros {
        if {$other eq $unit} continue
        set other_box [$other_inst getBBox]
        if {[$other_box xMin] < $fx1 && $fx0 < [$other_box xMax] && [$other_box yMin] < $fy1 && $fy0 < [$other_box yMax]} {
            lappend intruders "$other before $unit"
        }
    }
}
result pin_keepout [expr {[llength $intruders] == 0}] [expr {[llength $intruders] ? $intruders : "$pin_edge_keepout um clear"}]

set halo [expr {round($macro_halo * $dbu)}]
set in_halo 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    dict for {unit macro} $macros {
        set box [$macro getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            incr in_halo
        }
    }
}
result halo [expr {$in_halo == 0}] "$in_halo cells within $macro_halo um of a macro"

# ------------------------------------------------------------------------------
# Macro channels
# ------------------------------------------------------------------------------
# A channel is the gap between two macros that face each other over less than
# two pin keep-outs. It belongs to the macro whose pin edge faces it, and it
# may hold only that macro's own logic: the cells on the macro's pins and the
# module instances they belong to, with the clock tree and the cells that
# carry no logic (fill, diodes). A cell's unit is its module instance path,
# read from its name, else from the name of the net it drives, else from the
# units of the cells it connects to.
proc module_path {name} {
    set name [regsub -all {\\} $name ""]
    set cut [string last . [regsub -all {\[[^]]*\]} $name {[]}]]
    if {$cut < 0} {
        return ""
    }
    # The cut is counted on the name with its indices emptied; map it back.
    set plain [regsub -all {\[[^]]*\]} $name {[]}]
    set head [string range $plain 0 [expr {$cut - 1}]]
    set depth [llength [split $head .]]
    return [join [lrange [split $name .] 0 [expr {$depth - 1}]] .]
}

proc is_free_cell {inst} {
    set master [$inst getMaster]
    set class [$master getType]
    set name [$inst getName]
    return [expr {[string match "*FILL*" $class] || [string match "*ANTENNA*" $class] || [string match "*TAP*" $class] \
        || [string match "clkbuf_*" $name] || [string match "clkload*" $name] || [string match "clksplit_*" $name] \
        || [string match "*sg13g2_fill*" [$master getName]] || [string match "*decap*" [$master getName]]}]
}

set unit_of [dict create]
set pending {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_free_cell $inst]} continue
    set unit [module_path [$inst getName]]
    if {$unit eq ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set unit [module_path [[$iterm getNet] getName]]
            }
        }
    }
    if {$unit eq ""} {
        lappend pending $inst
    } else {
        dict set unit_of [$inst getName] $unit
    }
}
for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $unit_of $other_name]} {
                    dict incr votes [dict get $unit_of $other_name]
                }
            }
        }
        if {[dict size $votes] == 0} {
            lappend left $inst
            continue
        }
        set best ""
        dict for {unit count} $votes {
            if {$best eq "" || $count > [dict get $votes $best]} {
                set best $unit
            }
        }
        dict set unit_of [$inst getName] $best
    }
    set pending $left
}

set channel_limit [expr {round(2 * $pin_edge_keepout * $dbu)}]
set channels {}
dict for {unit inst} $macros {
    set box [$inst getBBox]
    dict for {other other_inst} $macros {
        if {$other eq $unit} continue
        set other_box [$other_inst getBBox]
        # Only the macro whose pin edge faces the gap owns it.
        if {[$inst getOrient] eq "R0"} {
            set gap [expr {[$box yMin] - [$other_box yMax]}]
            set channel [list [expr {max([$box xMin], [$other_box xMin])}] [$other_box yMax] \
                              [expr {min([$box xMax], [$other_box xMax])}] [$box yMin]]
        } else {
            set gap [expr {[$other_box yMin] - [$box yMax]}]
            set channel [list [expr {max([$box xMin], [$other_box xMin])}] [$box yMax] \
                              [expr {min([$box xMax], [$other_box xMax])}] [$other_box yMin]]
        }
        lassign $channel cx0 cy0 cx1 cy1
        if {$gap <= 0 || $gap >= $channel_limit || $cx1 <= $cx0} continue
        lappend channels [list $unit $inst $channel]
    }
}

if {[llength $channels] == 0} {
    result macro_channels 1 "no two macros face each other across less than [expr {2 * $pin_edge_keepout}] um"
}
foreach entry $channels {
    lassign $entry owner macro channel
    lassign $channel cx0 cy0 cx1 cy1
    set allowed [dict create $owner 1]
    foreach iterm [$macro getITerms] {
        # Data, address and mask pins only: the clock and enables are shared.
        if {![regexp {^[AB]_(DOUT|DIN|ADDR|BM)} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $unit_of $name]} {
                dict set allowed [dict get $unit_of $name] 1
            }
        }
    }
    set own 0
    set foreign [dict create]
    set unknown 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_free_cell $inst]} continue
        set ibox [$inst getBBox]
        if {[$ibox xMax] <= $cx0 || [$ibox xMin] >= $cx1 || [$ibox yMax] <= $cy0 || [$ibox yMin] >= $cy1} continue
        set name [$inst getName]
        if {![dict exists $unit_of $name]} {
            incr unknown
        } elseif {[dict exists $allowed [dict get $unit_of $name]]} {
            incr own
        } else {
            dict incr foreign [dict get $unit_of $name]
            if {[dict size $foreign] <= 4 && [dict get $foreign [dict get $unit_of $name]] == 1} {
                puts "     in the channel of $owner: $name ([[$inst getMaster] getName], [dict get $unit_of $name])"
            }
        }
    }
    # A module that holds a deeper allowed one is not itself allowed: the
    # engine's write-data registers allow their delay line, not the engine.
    foreach unit [dict keys $allowed] {
        foreach deeper [dict keys $allowed] {
            if {[string match "$unit.*" $deeper]} {
                dict unset allowed $unit
                break
            }
        }
    }
    puts "     channel of $owner may hold: [lsort [dict keys $allowed]]"
    set others 0
    set list {}
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $foreign] {
        incr others $count
        if {[llength $list] < 4} {
            lappend list "$unit $count"
        }
    }
    result "channel $owner" [expr {$others == 0 && $unknown == 0}] \
        [format "%.0f x %.0f um: %d own cells, %d of other units%s, %d of no unit" \
            [microns [expr {$cx1 - $cx0}]] [microns [expr {$cy1 - $cy0}]] $own $others \
            [expr {[llength $list] ? " ([join $list {, }])" : ""}] $unknown]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc check_edge {edge names layer} {
    global die
    set previous -1
    set wrong {}
    foreach name $names {
        set box [pin_box $name]
        if {$box eq ""} {
            lappend wrong "$name unplaced"
            continue
        }
        lassign $box x0 y0 x1 y1 pin_layer
        if {$edge eq "south"} {
            set on_edge [expr {$y0 == [$die yMin]}]
            set position $x0
        } else {
            set on_edge [expr {$x0 == [$die xMin]}]
            set position $y0
        }
        if {!$on_edge || $pin_layer ne $layer || $position <= $previous} {
            lappend wrong $name
        }
        set previous $position
    }
    result "pins $edge" [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "out of order or off the edge: [lrange $wrong 0 5]" : "[llength $names] pins in order on $layer"}]
}

check_edge south [concat [bus s_axis_tdata 24] [bus s_axis_tuser 2] s_axis_tvalid \
    [bus m_axis_tdata 16] [bus m_axis_tuser 2] m_axis_tvalid clk rst_n] $pin_layer_south
check_edge west [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] ring_out_valid \
    [bus ring_out_data 8] scan_en scan_mode [bus scan_in 8] [bus scan_out 8]] $pin_layer_west

# No pin may stand in front of a macro that is flush with its edge, or of its
# halo, since the macro blocks Metal1 to Metal4 there.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set under {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box [$bterm getName]]
    if {$box eq ""} continue
    lassign $box x0 y0 x1 y1
    dict for {unit inst} $macros {
        set mbox [$inst getBBox]
        if {$y0 == [$die yMin] && [$mbox yMin] == [$core yMin] && \
                $x1 > [$mbox xMin] - $halo_dbu && $x0 < [$mbox xMax] + $halo_dbu} {
            lappend under "[$bterm getName] under $unit"
        }
        if {$x0 == [$die xMin] && [$mbox xMin] == [$core xMin] && \
                $y1 > [$mbox yMin] - $halo_dbu && $y0 < [$mbox yMax] + $halo_dbu} {
            lappend under "[$bterm getName] beside $unit"
        }
    }
}
result pins_clear [expr {[llength $under] == 0}] \
    [expr {[llength $under] ? "[llength $under] pins: [lrange $under 0 3]" : "no pin in front of a macro or its halo"}]

# The stream registers next to the south pins, found through the port
# buffers, must lie west of u_buf's halo with the pins. Only the slot's own
# floorplan places them there; 1.x leaves them to the placer.
proc port_register {net direction} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {$direction eq "in" && [$iterm isInputSignal]} {
            if {[string match "sg13g2_*df*" $name]} { return $inst }
            if {[string match "sg13g2_buf_*" $name]} { return [port_register [[$inst findITerm X] getNet] in] }
        }
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            if {[string match "sg13g2_*df*" $name]} { return $inst }
            if {[string match "sg13g2_buf_*" $name]} { return [port_register [[$inst findITerm A] getNet] out] }
        }
    }
    return ""
}

if {[info exists die_plan]} {
    set buf_limit [expr {[[[dict get $macros u_buf] getBBox] xMin] - $halo_dbu}]
    set east {}
    set found 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match {[sm]_axis_*} $name]} continue
        set register [port_register [$bterm getNet] [expr {[string match s_* $name] ? "in" : "out"}]]
        if {$register eq ""} {
            lappend east "$name has no register"
            continue
        }
        incr found
        lassign [$register getLocation] x y
        if {$x + [[$register getMaster] getWidth] > $buf_limit} {
            lappend east "[$register getName] at [format %.1f [microns $x]] um"
        }
    }
    result stream_registers [expr {[llength $east] == 0 && $found > 0}] \
        [expr {[llength $east] ? "[llength $east] east of u_buf's halo: [lrange $east 0 3]" : \
            "$found registers west of [format %.2f [microns $buf_limit]] um"}]
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5, supplies reach TopMetal1, nothing is on TopMetal2.
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
            lappend high [$net getName]
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high [$bterm getName]
            }
        }
    }
}
result signal_layers [expr {[llength $high] == 0}] [expr {[llength $high] ? [lrange $high 0 5] : "Metal1 to Metal5"}]

set forbidden {TopMetal2 TopVia2}
set on_forbidden 0
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layers [list [[$box getBlockVia] getName]]
                if {[$box getTechVia] ne "NULL"} {
                    set layers [list [[$box getTechVia] getName]]
                }
                foreach layer $forbidden {
                    if {[string match *$layer* $layers]} {
                        incr on_forbidden
                    }
                }
            } else {
                set layer [[$box getTechLayer] getName]
                dict incr supply_layers $layer
                if {$layer in $forbidden} {
                    incr on_forbidden
                }
            }
        }
    }
}
result no_topmetal2 [expr {$on_forbidden == 0}] "$on_forbidden supply shapes on TopMetal2; grid on [dict keys $supply_layers]"

set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr supply_pins "[$bterm getName]/[[$box getTechLayer] getName]"
        }
    }
}
set pin_layers [lsort -unique [lmap key [dict keys $supply_pins] {lindex [split $key /] 1}]]
result supply_pins [expr {$pin_layers eq "TopMetal1" && [dict exists $supply_pins VDD/TopMetal1] && [dict exists $supply_pins VSS/TopMetal1]}] \
    "supply pins on $pin_layers"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc clock_port {net} {
    global clock_ports
    if {[info exists clock_ports($net)]} {
        return $clock_ports($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input {CLK A} {
                set source [[$iterm getInst] findITerm $input]
                if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                    set port [clock_port [$source getNet]]
                    break
                }
            }
        }
    }
    set clock_ports($net) $port
    return $port
}

# Buffers that repair and port buffering put on a chain are followed through.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc next_in_chain {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            lappend found {*}[next_in_chain [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc input_net {name} {
    global block
    return [[$block findBTerm $name] getNet]
}

proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [reaches_port [[$inst findITerm X] getNet] $name]} {
            return 1
        }
    }
    return 0
}

# Spare registers stay off the chains, with scan enable tied low, until a
# metal-only change takes them into use. The spare-cell check holds them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set enable [[$inst findITerm SCE] getNet]
    if {[string match spare_* [$inst getName]] && $enable ne "NULL" && [string match spare_*_tie_* [$enable getName]]} {
        incr spare_flops
        continue
    }
    incr scan_flops
}

set chained 0
set chain_count [expr {$core_chains + 1}]
for {set index 0} {$index < $chain_count} {incr index} {
    set expected_clock [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
    set net [input_net "scan_in\[$index\]"]
    set length 0
    set problems {}
    set last ""
    while {![reaches_port $net "scan_out\[$index\]"]} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            lappend problems "[llength $next] scan inputs on [$net getName]"
            break
        }
        set last [lindex $next 0]
        set clock [clock_port [[$last findITerm CLK] getNet]]
        if {$clock ne $expected_clock} {
            lappend problems "[$last getName] on $clock"
        }
        if {[string match *stage1_q* [$last getName]]} {
            set loads 0
            foreach iterm [[[$last findITerm Q] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads != 2} {
                lappend problems "first stage [$last getName] feeds $loads pins"
            }
        }
        set net [[$last findITerm Q] getNet]
        incr length
        if {$length > $scan_flops} {
            lappend problems "loop"
            break
        }
    }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} {
        lappend problems "ends on first stage [$last getName]"
    }
    incr chained $length
    result "scan chain $index" [expr {[llength $problems] == 0 && $length > 0}] \
        [expr {[llength $problems] ? [lrange $problems 0 3] : "$length flops on $expected_clock"}]
}
result scan_coverage [expr {$chained == $scan_flops}] \
    "$chained of $scan_flops scan flops in chains[expr {$spare_flops ? ", $spare_flops tied-off spare registers beside them" : ""}]"

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
        incr plain
    }
}
result scan_replaced [expr {$plain == 0}] "$plain flip-flops without scan"

# Every clock gate opens in shift, so its SCE must come from scan_en.
proc driven_from_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            return [driven_from_port [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return ""
}

set gates 0
set loose_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $clock_gate_cell 0]} continue
    incr gates
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [driven_from_port $net] ne "scan_en"} {
        lappend loose_gates [$inst getName]
    }
}
result clock_gates [expr {[llength $loose_gates] == 0 && $gates > 0}] \
    [expr {[llength $loose_gates] ? "SCE not on scan_en: [lrange $loose_gates 0 3]" : "$gates gates with SCE on scan_en"}]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
    exit 1
}
