# ==============================================================================
# eco_clock_margin.tcl
# ECO 2: release margins held on the routed clock ECO
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl
source $root/flow/lib/corner_spef.tcl
source $root/flow/ordos_eq/eco_clock_lib.tcl

# Two rounds, each in a session of its own, since a second repair in the
# session that routed the first stops with EST-0104. The second round repairs
# only what the first leaves on its own routes, and stops on any miss.
set round $::env(MARGIN_ROUND)
set source_stage [dict get {1 5_3_clock 2 5_3_margin} $round]
set target_stage [dict get {1 5_3_margin 2 5_route} $round]

# The SPEF is read ahead of the constraints, as sign-off reads them.
set ::clock_tree_built 1
read_db $build/$source_stage.odb
read_corners
read_corner_spef $build/$source_stage.spef
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
set_dont_use $dont_use
set block [ord::get_db_block]
report_corners 5_3_margin_${round}_before

# The sizing stage's changes: resized buffers with their masters in 1.1, and
# the cells that it added.
set handle [open $reports/5_3_size.changes.txt]
set lines [lrange [split [string trimright [read $handle] \n] \n] 1 end]
close $handle
set original [dict create]
set added    [dict create]
foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
        error "unreadable line in 5_3_size.changes.txt: $line"
    }
    lassign $fields name from to
    if {$from eq "-"} {
        dict set added $name 1
    } else {
        dict set original $name $from
    }
}

# ------------------------------------------------------------------------------
# Release margins
# ------------------------------------------------------------------------------
# The last repair stage mends only what misses outright, so the release's
# margins are held here. On the extracted routes of the resized clock nets,
# setup at the slow corner moved by up to 0.056 ns from the sizing stage's
# figure (run 17). An endpoint under the setup window gives back every
# resized buffer on its launch's own part of the clock, at 1.1's size and
# place, where only the ECO's own cells can be in its way, so the launch is
# clocked as in 1.1. Giving back only the buffer nearest the root made one
# path slower (-0.010 to -0.060 ns): that buffer hangs on a clock gate,
# which then drove the larger input.
#
# An earlier launch is also an earlier capture for the paths that end on
# that branch (run 17 lost 0.03 ns so in the spectral unit), so the windows
# are taken again after each give-back until no endpoint under them has a
# resized launch branch left. The timing between give-backs keeps the
# extracted wires. Hold then gets hold cells.
set margins {
    slow    max {}            0.025
    slow    max decision_loop 0.20
    slow    min {}            0.04
    typical min {}            0.04
    fast    min {}            0.04
}
set windows {{} 0.06 decision_loop 0.24}
set repair_setup 0.04
set repair_hold  0.05

proc margin_misses {} {
    global margins
    set short {}
    foreach {corner delay group limit} $margins {
        set options [list -path_delay $delay -scenes $corner -group_path_count 1]
        if {$group ne ""} {
            lappend options -path_group $group
        }
        foreach path [find_timing_paths {*}$options] {
            if {[get_property $path slack] < $limit} {
                lappend short [format "%s %s %s %.3f ns under %.3f" $corner $delay $group [get_property $path slack] $limit]
            }
        }
    }
    return $short
}

proc pin_cell {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    return [$iterm getInst]
}

# Start cell, end cell, slack and endpoint of every setup endpoint under the
# windows at the slow corner. Each search frees the paths of the one before,
# so the paths are read out at once.
proc window_paths {} {
    global windows
    set result {}
    foreach {group window} $windows {
        set options [list -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                         -slack_max $window]
        if {$group ne ""} {
            lappend options -path_group $group
        }
        foreach path [find_timing_paths {*}$options] {
            lappend result [list [pin_cell [get_property $path startpoint]] [pin_cell [get_property $path endpoint]] \
                                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $result
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock buffers between a cell's clock pin and the port, leaf first.
proc launch_buffers {inst} {
    set chain {}
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm A_CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return $chain
    }
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend chain [$cell getName]
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $chain
}

set short [margin_misses]
if {[llength $short]} {
    puts "margins, round $round: [join $short {; }]"
    remove_fillers
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [$inst getLocation]
    }

    # Give-backs
    set restored {}
    for {set pass 1} {$pass <= 10} {incr pass} {
        set count 0
        foreach item [window_paths] {
            lassign $item start end slack endpoint
            if {$start eq "" || $end eq ""} continue
            set capture [launch_buffers $end]
            set back {}
            foreach name [launch_buffers $start] {
                if {$name ni $capture && [dict exists $original $name]
                    && [[[$block findInst $name] getMaster] getName] ne [dict get $original $name]} {
                    replace_cell [get_cells $name] [dict get $original $name]
                    lappend restored [$block findInst $name]
                    lappend back $name
                }
            }
            if {[llength $back]} {
                puts [format "margins, pass %d: %s %.3f ns, %d launch buffers back to 1.1's size: %s" \
                    $pass $endpoint $slack [llength $back] $back]
                incr count [llength $back]
            }
        }
        if {$count == 0} break
    }
    if {$count != 0} {
        error "the give-backs did not settle in [expr {$pass - 1}] passes"
    }
    report_corners 5_3_margin_${round}_given_back

    # Hold cells
    grt::clear_route_guides
    est::set_parasitics_src placement
    repair_timing -hold -hold_margin $repair_hold -setup_margin $repair_setup -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal

    # Cells of 1.1 are locked; the ECO's own cells may move out of the way.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && ![dict exists $added $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed $restored
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            lappend changed $inst
        } elseif {[$inst getLocation] ne [dict get $cells_before $name]} {
            if {![dict exists $added $name]} {
                error "the margin repair moved $name, a cell of 1.1"
            }
            lappend changed $inst
        }
    }
    puts "margins, round $round: [llength $restored] clock buffers back at 1.1's size, [llength $changed] cells to route"
    route_cells $changed "margin repair, round $round" 5_3_margin_$round
} else {
    puts "margins, round $round: every margin holds, nothing to repair"
}

# ------------------------------------------------------------------------------
# Database, extraction and reports
# ------------------------------------------------------------------------------
# The second round's result takes the name of the routed database that the
# last repair stage reads, so that stage and the final stage run on it as
# they are.
save_stage $target_stage
exec env EXTRACT_STAGE=$target_stage openroad -threads $::env(FLOW_THREADS) -no_init -exit \
    -log $build/${target_stage}_extract.log $root/flow/ordos_eq/extract.tcl >@ stdout 2>@ stderr
tee -variable messages [list read_corner_spef $build/$target_stage.spef]
if {[regexp {STA-1652} $messages]} {
    error "the extraction of $build/$target_stage.odb does not fit its nets, see STA-1652 above"
}
check_placement
check_supplies
report_stage 5_3_margin_$round
report_corners 5_3_margin_$round
if {[llength [set short [margin_misses]]]} {
    if {$round == 1} {
        puts "margins, round 1 leaves to round 2: [join $short {; }]"
    } else {
        error "the routed ECO misses the release's margins: [join $short {; }]"
    }
}
