# ==============================================================================
# eco_fix.tcl
# Last timing repair on the routed database, keeping every untouched wire
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl
source $root/flow/lib/corner_spef.tcl

open_stage 5_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# The ECO stage's rounds route the whole block again each time, and the new
# wires move paths that had met by up to 0.11 ns: run 14's three rounds left
# -0.059, -0.109 and -0.038 ns at the slow corner, each on other endpoints
# than the round had repaired. This stage repairs only what still misses and
# routes again only the nets whose cells the repair changed; every other wire
# stays as the ECO stage left it.
#
# Two things make that work here.
# - The extraction rewrites the wires that it reads and drops the router's
#   patches. An earlier attempt extracted in the session that then routed:
#   the router refused the rewritten wires at off-grid SRAM and port pins
#   (DRT-1010), and with those nets routed again it began with 745,000
#   violations (shorts and minimum area on kept wires). Here the session that
#   routes never extracts: it reads the ECO stage's SPEF, and each round's
#   extraction runs in a session of its own on the saved database.
# - The repair may size and insert buffers, but not swap pins: a pin swap
#   keeps the SPEF of both nets on the old pins, so its estimate is wrong
#   (on run 14, five swaps read +0.032 ns and routed to -0.045 ns).
# - The global routes saved with the database no longer match every routed
#   net: the buffering moves of the repair stopped on them (RSZ-0074, no tree
#   from the global routes of a net). They are cleared before the repair,
#   which then builds its trees from the placement and estimates the nets
#   that it changes from the placement too (not from wire load models), and
#   the block is routed globally again before the detailed router routes the
#   nets without wires.
# Cells that the repair left as they were are locked while the changed ones
# are legalized, so that only new and resized cells move.
#
# Run 14's one failing endpoint, ri_high_q[23] of the spectral unit's
# multiplier, is a register 140 um from the xor2_1 that drives its data pin
# (35 fF, a slew of 0.48 ns at the slow corner), and its setup time is
# 0.473 ns at that slew. The xor has no stronger size, and the repair did not
# buffer the net. So before the repair, the data pin of an endpoint within
# the margin that is reached by a slew over fix_data_slew gets a buffer beside
# the pin's driver, which then drives only a short stub.
set fix_setup_margin 0.05
set fix_data_slew    0.25
set fix_buffer       sg13g2_buf_4
set fix_rounds       3
set route_options [list -droute_end_iter 64 -output_drc $reports/5_4_fix_drc.rpt -verbose 1]

proc timing_met {} {
    foreach corner {slow fast typical} {
        foreach delay {max min} {
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                if {[get_property $path slack] < 0} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc hold_met {} {
    foreach corner {slow fast typical} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
            if {[get_property $path slack] < 0} {
                return 0
            }
        }
    }
    return 1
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

# Extraction in a session of its own, on the saved database.
proc extract_saved {name} {
    global root build
    exec env EXTRACT_STAGE=$name openroad -threads $::env(FLOW_THREADS) -no_init -exit \
        -log $build/${name}_extract.log $root/flow/ordos_eq/extract.tcl >@ stdout 2>@ stderr
    read_corner_spef $build/$name.spef
}

# A buffer beside the driver of each slow data pin of an endpoint within the
# margin at the slow corner.
proc buffer_slow_data_pins {round} {
    global block fix_setup_margin fix_data_slew fix_buffer
    set micron [$block getDbUnitsPerMicron]
    set count 0
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $fix_setup_margin] {
        set pin [get_property $path endpoint]
        set slew [get_property $pin slew_max]
        if {$slew <= $fix_data_slew} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set box [[$driver getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        incr count
        insert_buffer -buffer_cell $fix_buffer -load_pins $pin -location [list $x $y] \
            -buffer_name fix${round}_buf_$count -net_name fix${round}_net_$count
        puts [format "fix round %d: %s slack %.3f ns, slew %.3f ns: buffer beside %s" $round \
            [get_full_name $pin] [get_property $path slack] $slew [[$driver getInst] getName]]
    }
    puts "fix round $round: $count data pins buffered"
}

proc fix_round {round} {
    global block reports filler_cells antenna_cell hold_margin fix_setup_margin route_options \
        route_adjustments
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_signature $inst]
    }

    grt::clear_route_guides
    # Nets that the repair changes are estimated from the placement; every
    # other net keeps its extraction.
    est::set_parasitics_src placement
    buffer_slow_data_pins $round
    repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal
    if {![hold_met]} {
        repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -allow_setup_violations
    }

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

    # Every net of a new, resized, moved or reconnected cell is routed again.
    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_signature $inst]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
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
    puts "fix round $round: $changed cells new, changed or moved; [dict size $nets] nets to route again, $cleared wires removed"
    dict for {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 30 -allow_congestion \
        -congestion_report_file $reports/5_4_fix_congestion_$round.rpt

    filler_placement $filler_cells
    global_connect
    detailed_route {*}$route_options
    set rounds 0
    while {[check_antennas -report_file $reports/5_4_fix_antennas.txt] && $rounds < 3} {
        remove_fillers
        repair_antennas $antenna_cell -iterations 3
        filler_placement $filler_cells
        global_connect
        detailed_route {*}$route_options
        incr rounds
    }
    if {![design_is_routed]} {
        error "fix round $round left nets unrouted"
    }
}

read_corner_spef $build/5_route.spef
report_corners 5_4_fix_before

set round 0
while {![timing_met] && $round < $fix_rounds} {
    incr round
    fix_round $round
    save_stage 5_4_fix
    extract_saved 5_4_fix
    report_corners 5_4_fix_round_$round
}
if {$round == 0} {
    puts "timing met on the ECO stage's result: nothing to repair"
    save_stage 5_4_fix
    extract_saved 5_4_fix
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_placement
check_supplies
report_stage 5_4_fix
report_corners 5_4_fix
