# ==============================================================================
# eco_step.tcl
# ECO 1: engine step registered beside its loads
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl
source $root/flow/lib/corner_spef.tcl

# Release 1.0's last repair stage is the start. Its build folder is read only.
set base $::env(ECO_BASE)
set ::clock_tree_built 1
read_db $base/5_4_fix.odb
read_corners
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
set_dont_use $dont_use
read_corner_spef $base/5_4_fix.spef
report_corners 5_3_step_before

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# In 1.0 the sequencer decodes the engine step from its counters, and one net
# takes it to the engine's clock gate and to both delay memories. The gate is
# clocked 2.9 ns ahead of the counters and the memories 0.7 ns ahead, and the
# net crosses the die: 1.0 met the gate's enable by 0.08 ns. The patched RTL
# decodes the step of the next cycle, and three registers clocked with the
# counters take it beside the gate and each memory. The registers and their
# outputs get the names that synthesis gives the patched RTL.
set step_flop   sg13g2_sdfrbpq_1
set step_copies {
    gate   {u_fft_engine.step_gate_q$_DFF_PN0_            u_fft_engine.step_gate_q}
    dly128 {u_fft_engine.u_delay128.mem_enable$_DFF_PN0_  dly128_enable}
    dly64  {u_fft_engine.u_delay64.mem_enable$_DFF_PN0_   dly64_enable}
}
set step_loads {
    gate   u_fft_engine.u_clock_gate.u_cell GATE
    dly128 u_dly128.u_sram                  A_MEN
    dly64  u_dly64.u_sram                   A_MEN
}
set max_fanout 8
set leaf_reach 100.0

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [master_of $inst]]
}

proc is_flop {inst} {
    return [string match sg13g2_sdf* [master_of $inst]]
}

proc is_antenna {inst} {
    global antenna_cell
    return [expr {[master_of $inst] eq $antenna_cell}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc center_of {inst} {
    global micron
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc pin_center {iterm} {
    global micron
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# What a cell is, where it stands and what its pins join.
proc cell_signature {inst} {
    set signature [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend signature [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return $signature
}

# The net behind a chain of buffers.
proc unbuffered {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The clock gate above a clock net ("" for none) and the port at its root.
proc clock_path {net} {
    set gate ""
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            return [list $gate [lindex $ports 0]]
        }
        set inst [$driver getInst]
        if {[string match *slgcp* [master_of $inst]]} {
            if {$gate eq ""} {
                set gate $inst
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by [$inst getName] ([master_of $inst])"
        }
    }
}

# The cell that an asynchronous reset net comes from, behind its buffers.
proc reset_source {net} {
    set driver [driver_of [unbuffered $net]]
    return [expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([master_of $inst]) has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc place_at {inst location} {
    global micron
    lassign $location x y
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
}

proc new_inst {master name location} {
    global block
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    place_at $inst $location
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_signature $inst]
}
set touched_nets [dict create]
proc touch {net} {
    global touched_nets
    if {$net ne "NULL" && $net ne ""} {
        dict set touched_nets [$net getName] 1
    }
}

# ------------------------------------------------------------------------------
# Step decode of the patched RTL
# ------------------------------------------------------------------------------
# The cone in front of the new registers in the patched RTL's synthesis,
# written by eco_cone.py, is copied in. Registers keep their names from
# synthesis to layout, so each leaf is found by name; gates and nets get new
# names. Each gate stands first at the mean place of the registers that it
# reads, and is legalized later.
source $build/step_cone.tcl

set gate_inst [$block findInst u_fft_engine.u_clock_gate.u_cell]
if {$gate_inst eq "NULL"} {
    error "no engine clock gate"
}
set step_root [unbuffered [[$gate_inst findITerm GATE] getNet]]

set added      {}
set leaf_net   [dict create]
set leaf_place [dict create]
foreach leaf $cone_leaves {
    lassign $leaf net name pin
    # The layout keeps the netlist's escaped brackets in its names.
    set register [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$register eq "NULL"} {
        error "the step decode reads $name, which 1.0's layout does not have"
    }
    lassign [clock_path [[$register findITerm CLK] getNet]] gate port
    if {$port ne "clk"} {
        error "the step decode reads $name, which is not clocked by clk"
    }
    dict set leaf_net $net [[$register findITerm $pin] getNet]
    dict set leaf_place $net [center_of $register]
}


proc cell_outputs {master} {
    set names {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# Each register that the decode reads feeds the copy through a buffer of its
# own beside it, so that 1.0's paths from the register see one more pin and no
# new wire. Where the register's output net is full, the buffer takes the
# signal after one of that net's buffers. A first trial wired the copy to the
# registers directly: the wire to the copy slowed 1.0's sequencer paths, one
# of them to -0.18 ns at the slow corner.
set tap_buffer sg13g2_buf_2
set tap_count 0
foreach net [dict keys $leaf_net] {
    set tap [dict get $leaf_net $net]
    set pending [list $tap]
    while {[sink_count $tap] >= $max_fanout} {
        set tap ""
        foreach candidate $pending {
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                    lappend next [output_net [$iterm getInst]]
                }
            }
        }
        if {![info exists next] || ![llength $next]} {
            error "no net of the register behind [dict get $leaf_net $net] has room for one more sink"
        }
        set pending $next
        unset next
        foreach candidate $pending {
            if {[sink_count $candidate] < $max_fanout} {
                set tap $candidate
                break
            }
        }
        if {$tap eq ""} {
            set tap [lindex $pending 0]
        }
    }
    incr tap_count
    set buffer [new_inst $tap_buffer eco1_tap_$tap_count [dict get $leaf_place $net]]
    set out [new_net eco1_tap_${tap_count}_net]
    connect $buffer A $tap
    connect $buffer X $out
    lappend added $buffer
    touch $tap
    dict set leaf_net $net $out
}

# Registers that each cone net depends on.
set cone_driver [dict create]
foreach cell $cone_cells {
    lassign $cell name master pins
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "no master $master for $name"
    }
    dict for {pin net} $pins {
        if {$pin in [cell_outputs $master]} {
            dict set cone_driver $net $cell
        }
    }
}
proc cone_sources {net} {
    global cone_driver leaf_net source_memo
    if {[info exists source_memo($net)]} {
        return $source_memo($net)
    }
    if {[dict exists $leaf_net $net]} {
        set sources [list $net]
    } else {
        set sources {}
        lassign [dict get $cone_driver $net] name master pins
        dict for {pin input} $pins {
            if {$pin ni [cell_outputs $master]} {
                lappend sources {*}[cone_sources $input]
            }
        }
        set sources [lsort -unique $sources]
    }
    set source_memo($net) $sources
    return $sources
}

set cone_net [dict create]
set index 0
foreach cell $cone_cells {
    lassign $cell name master pins
    incr index
    set x 0.0
    set y 0.0
    set sources {}
    dict for {pin net} $pins {
        if {$pin in [cell_outputs $master]} {
            set sources [cone_sources $net]
        }
    }
    foreach source $sources {
        lassign [dict get $leaf_place $source] sx sy
        set x [expr {$x + $sx}]
        set y [expr {$y + $sy}]
    }
    set copy [new_inst $master eco1_cone_$index [list [expr {$x / [llength $sources]}] [expr {$y / [llength $sources]}]]]
    lappend added $copy
    dict for {pin net} $pins {
        if {[dict exists $leaf_net $net]} {
            set target [dict get $leaf_net $net]
        } elseif {[dict exists $cone_net $net]} {
            set target [dict get $cone_net $net]
        } else {
            set target [new_net [expr {$net eq $cone_root ? "step_early" : "eco1_cone_net_[dict size $cone_net]"}]]
            dict set cone_net $net $target
        }
        connect $copy $pin $target
        touch $target
    }
}
set step_early [$block findNet step_early]
if {$step_early eq "NULL"} {
    error "the cone does not drive step_early"
}
puts "step decode: [llength $cone_cells] cells reading [llength $cone_leaves] registers"

# ------------------------------------------------------------------------------
# Loads of the step net
# ------------------------------------------------------------------------------
# Every pin that the step reaches through buffers. A load belongs to a delay
# memory when all that its output reaches through logic are that memory's
# pins; the sequencer keeps the rest.
proc step_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend sinks {*}[step_sinks [output_net $inst]]
        } elseif {![is_antenna $inst]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc reached_insts {inst} {
    set reached {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [output_net $cell]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_antenna $load] || [dict exists $seen [$load getName]]} continue
            dict set seen [$load getName] 1
            if {[[$load getMaster] isBlock] || [is_flop $load] || [string match *slgcp* [master_of $load]]} {
                lappend reached $load
            } else {
                lappend pending $load
            }
        }
    }
    return $reached
}

proc step_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend buffers [$iterm getInst] {*}[step_buffers [output_net [$iterm getInst]]]
        }
    }
    return $buffers
}
set step_tree [step_buffers $step_root]
set tree_names [dict create]
set tree_nets [list [$step_root getName]]
foreach inst $step_tree {
    dict set tree_names $inst [$inst getName]
    lappend tree_nets [[output_net $inst] getName]
}

set moved_loads [dict create]
foreach iterm [step_sinks $step_root] {
    set inst [$iterm getInst]
    set owner sequencer
    foreach {label name pin} $step_loads {
        set load [$block findInst $name]
        if {$inst eq $load} {
            set owner $label
        } elseif {![[$inst getMaster] isBlock] && ![is_flop $inst]} {
            set reached [reached_insts $inst]
            if {[llength $reached] && [lsort -unique $reached] eq [list $load]} {
                set owner $label
            }
        }
    }
    dict lappend moved_loads $owner $iterm
    puts [format "step load %-40s %-14s -> %s" "[$inst getName]/[[$iterm getMTerm] getName]" [master_of $inst] $owner]
}
foreach {label name pin} $step_loads {
    if {![dict exists $moved_loads $label]} {
        error "no step load found for $label ($name/$pin)"
    }
}

# ------------------------------------------------------------------------------
# Clock, reset and scan for the new registers
# ------------------------------------------------------------------------------
# The clock is the nearest leaf of the free clock with room for one more
# sink. Where every leaf near the load is full, a buffer beside the nearest
# leaf's buffer, on the same parent net, starts a new leaf.
set free_leaves [dict create]
set reset_nets  [dict create]
set enable_nets [dict create]
set core_reset  [reset_source [[[$block findInst {u_sequencer.running$_DFFE_PN0P_}] findITerm RESET_B] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {[clock_path $clock] eq [list "" clk] && ![llength [[[$inst findITerm SCD] getNet] getBTerms]]} {
        dict lappend free_leaves [$clock getName] $inst
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {[sink_count $reset] > 1 && [reset_source $reset] eq $core_reset} {
        dict lappend reset_nets [$reset getName] $inst
    }
    set enable [[$inst findITerm SCE] getNet]
    dict lappend enable_nets [$enable getName] $inst
}

proc nearest_net {nets location limit} {
    global block
    set best ""
    dict for {name insts} $nets {
        set net [$block findNet $name]
        if {[sink_count $net] >= $limit} continue
        foreach inst $insts {
            set gap [distance $location [center_of $inst]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net $inst]
            }
        }
    }
    return $best
}

# The chain index of a scan flop, from its scan input back to a scan_in port.
proc chain_of {inst} {
    set net [[$inst findITerm SCD] getNet]
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                return $chain
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan path from [$inst getName] ends on [$net getName]"
        }
        set cell [$driver getInst]
        if {[is_flop $cell]} {
            set net [[$cell findITerm SCD] getNet]
        } elseif {[string match sg13g2_dllrq* [master_of $cell]]} {
            set net [[$cell findITerm D] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [master_of $cell]]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "scan path from [$inst getName] meets [$cell getName] ([master_of $cell])"
        }
    }
}

# 1.0's step net carries the name of the first memory's enable, which the
# copy's output takes now; it keeps the sequencer's name for the step.
if {[$step_root getName] ne "u_sequencer.step"} {
    $step_root rename u_sequencer.step
}
foreach {label names} $step_copies {
    if {[$block findNet [lindex $names 1]] ne "NULL"} {
        error "a net named [lindex $names 1] is left in 1.0's layout"
    }
}

set chain_added [dict create]
set copies [dict create]
foreach {label name pin} $step_loads {
    set load [$block findInst $name]
    set target [expr {[[$load getMaster] isBlock] ? [pin_center [$load findITerm $pin]] : [center_of $load]}]
    lassign [dict get $step_copies $label] flop_name q_name

    set leaf [nearest_net $free_leaves $target $max_fanout]
    if {$leaf eq "" || [lindex $leaf 0] > $leaf_reach} {
        set full [nearest_net $free_leaves $target 1000]
        lassign $full gap crowded anchor
        set leaf_buffer [[driver_of $crowded] getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
        if {[sink_count $parent] >= $max_fanout} {
            error "no room for a new leaf beside [$leaf_buffer getName]"
        }
        set buffer [new_inst [master_of $leaf_buffer] eco1_leaf_$label [center_of $leaf_buffer]]
        set clock [new_net eco1_leaf_net_$label]
        $clock setSigType CLOCK
        connect $buffer A $parent
        connect $buffer X $clock
        lappend added $buffer
        touch $parent
        puts "$label: new leaf [$clock getName] beside [$leaf_buffer getName] on [$parent getName]"
    } else {
        lassign $leaf gap clock anchor
        puts [format "%s: leaf %s with %d sinks, %.1f um from the load" $label [$clock getName] [sink_count $clock] $gap]
    }

    set reset [lindex [nearest_net $reset_nets $target $max_fanout] 1]
    if {$reset eq ""} {
        error "no core reset net with room for $label"
    }
    set enable [[$anchor findITerm SCE] getNet]
    if {[sink_count $enable] >= $max_fanout} {
        set enable [lindex [nearest_net $enable_nets [center_of $anchor] $max_fanout] 1]
    }

    set flop [new_inst $step_flop $flop_name $target]
    set q [new_net $q_name]
    connect $flop CLK $clock
    connect $flop RESET_B $reset
    connect $flop D $step_early
    connect $flop SCE $enable
    connect $flop Q $q

    # Ahead of the anchor in its chain: the anchor's scan input moves to the
    # new register's output.
    set chain [chain_of $anchor]
    set scan_in [[$anchor findITerm SCD] getNet]
    connect $flop SCD $scan_in
    connect $anchor SCD $q
    dict incr chain_added $chain

    foreach iterm [dict get $moved_loads $label] {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $q
    }
    foreach net [list $clock $reset $enable $scan_in $q] {
        touch $net
    }
    lappend added $flop
    dict set copies $label $flop
    puts [format "%s: %s on %s, reset %s, scan chain %d ahead of %s" $label $flop_name [$clock getName] \
        [$reset getName] $chain [$anchor getName]]
}

# ------------------------------------------------------------------------------
# What the change leaves unread
# ------------------------------------------------------------------------------
# Buffers of the step net that now drive nothing, and antenna cells on every
# net whose wires are routed again. The antenna repair after routing puts
# back the diodes that the new wires need.
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst $step_tree {
        if {[$block findInst [dict get $tree_names $inst]] eq "NULL"} continue
        set net [output_net $inst]
        set live 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
                set live 1
            }
        }
        if {$live} continue
        touch [[$inst findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend removed [list [[$iterm getInst] getName] [master_of [$iterm getInst]]]
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        lappend removed [list [$inst getName] [master_of $inst]]
        dict unset touched_nets [$net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set changed 1
    }
}
foreach name $tree_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_antenna $inst]} {
            lappend removed [list [$inst getName] [master_of $inst]]
            odb::dbInst_destroy $inst
        }
    }
}
foreach entry $removed {
    puts "removed [lindex $entry 0] ([lindex $entry 1])"
}

# ------------------------------------------------------------------------------
# Placement and electrical repair of the new nets
# ------------------------------------------------------------------------------
proc legalize_changed {} {
    global block before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [cell_signature $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets that gained sinks beyond the kit's fanout limit are split by buffers
# beside their sinks. The decode's last gate is a nand4_1, the only size the
# kit has, so each branch of the step gets a buffer of its own at that gate:
# driving the branches itself, it took 1.0 ns at the slow corner.
#
# repair_design is not used: it estimates every net of the block from the
# placement, after which the extracted paths read 0.6 ns worse and the repair
# chases misses that the layout does not have (a first trial went from -0.63
# to -3.57 ns at the slow corner).
set split_buffer sg13g2_buf_2
set step_buffer  sg13g2_buf_8
set split_count 0

proc add_buffer {master name net sinks location} {
    global added
    set buffer [new_inst $master $name $location]
    set out [new_net ${name}_net]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $out
    }
    connect $buffer A $net
    connect $buffer X $out
    lappend added $buffer
    touch $net
    touch $out
    return $buffer
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [center_of [$iterm getInst]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [sink_count $net] <= $max_fanout || [$net getSigType] eq "CLOCK"} continue
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [center_of [$a getInst]] 0] < [lindex [center_of [$b getInst]] 0] ? -1 : 1}
    }}} [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set group [expr {$max_fanout - 1}]
    for {set first 0} {$first < [llength $sinks]} {incr first $group} {
        set chunk [lrange $sinks $first [expr {$first + $group - 1}]]
        incr split_count
        add_buffer $split_buffer eco1_split_$split_count $net $chunk [centroid $chunk]
    }
    puts "split [$net getName]: [llength $sinks] sinks"
}

set step_driver [[driver_of $step_early] getInst]
dict for {label flop} $copies {
    set gap [distance [center_of $step_driver] [center_of $flop]]
    add_buffer $step_buffer eco1_step_$label $step_early [list [$flop findITerm D]] [center_of $step_driver]
    puts [format "step branch to %s: %.0f um, buffered at the decode" $label $gap]
}

grt::clear_route_guides
est::set_parasitics_src placement
legalize_changed
report_corners 5_3_step_edited
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -allow_setup_violations
legalize_changed
report_corners 5_3_step_placed

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
set changed_cells 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_signature $inst]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
set cleared 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "step ECO: $changed_cells cells new, changed or moved; [dict size $nets] nets to route again, $cleared wires removed"

dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_3_step_congestion.rpt
filler_placement $filler_cells
global_connect
set route_options [list -droute_end_iter 64 -output_drc $reports/5_3_step_drc.rpt -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas -report_file $reports/5_3_step_antennas.txt] && $rounds < 3} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 3
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$route_options
    incr rounds
}
if {![design_is_routed]} {
    error "the step ECO left nets unrouted"
}

# ------------------------------------------------------------------------------
# Database, extraction and reports
# ------------------------------------------------------------------------------
# The result takes the name of the routed database that the last repair stage
# reads, so that stage and the final stage run on it as they are.
save_stage 5_route
exec env EXTRACT_STAGE=5_route openroad -threads $::env(FLOW_THREADS) -no_init -exit \
    -log $build/5_route_extract.log $root/flow/ordos_eq/extract.tcl >@ stdout 2>@ stderr
# A net that shares its name with a cell loses its wire nodes in the SPEF
# (STA-1652), and its timing reads as if it had no wire.
tee -variable messages [list read_corner_spef $build/5_route.spef]
if {[regexp {STA-1652} $messages]} {
    error "the extraction of $build/5_route.odb does not fit its nets, see STA-1652 above"
}
check_placement
check_supplies
report_stage 5_3_step
report_corners 5_3_step

# Chain lengths with the new registers.
set handle [open $base/reports/scan_chains.txt]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set out [open $reports/scan_chains.txt w]
foreach line $lines {
    if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(.*)$} $line -> chain gap length rest] && [dict exists $chain_added $chain]} {
        set line "$chain$gap[expr {$length + [dict get $chain_added $chain]}]$rest"
    }
    puts $out $line
}
close $out

# Cells added, removed and changed against 1.0, fill aside.
set counts [dict create added 0 removed [llength $removed] changed 0]
set handle [open $reports/5_3_step.changes.txt w]
puts $handle [format "%-8s %-50s %s" change cell master]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[master_of $inst] in $filler_cells} continue
    if {![dict exists $before $name]} {
        set change added
    } elseif {[dict get $before $name] ne [cell_signature $inst]} {
        set change changed
    } else {
        continue
    }
    dict incr counts $change
    puts $handle [format "%-8s %-50s %s" $change $name [master_of $inst]]
}
foreach entry $removed {
    puts $handle [format "%-8s %-50s %s" removed {*}$entry]
}
close $handle
puts "step ECO: [dict get $counts added] cells added, [dict get $counts removed] removed,\
    [dict get $counts changed] changed in place or moved, [dict size $nets] nets routed again"
