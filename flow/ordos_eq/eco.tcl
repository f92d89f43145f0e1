# ==============================================================================
# eco.tcl
# Timing repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl
source $root/flow/lib/corner_spef.tcl

open_stage 5_2_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
set_dont_use $dont_use
set block [ord::get_db_block]
# The routed wires of repaired nets differ from their estimates, so setup is
# repaired with a margin.
set eco_setup_margin 0.1
set eco_rounds       3

# The repair times the extraction, and nets that it creates or changes fall
# back to wire load models (EST-0027). Placement estimates set as their source
# before the extraction was read stopped the repair with EST-0104
# (inconsistent parasitics state).

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
# A round repairs on the extraction, legalizes, removes every signal wire and
# routes again from the guides. Removing only the wires of touched nets left
# segments that the router refused (DRT-1010, non-orthogonal wire) on nets
# whose cells had moved by a site. Another round follows only if the last
# left setup at the slow corner or hold at any corner short.
#
# The first two rounds hold every cell to its footprint. The third may resize
# too: run 13's second round left -0.355 ns behind chains of sg13g2_buf_1
# fanout buffers of its own repair, which a resize alone mends (-0.068 ns
# after one such round on that database).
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

# The resizer counts antenna diodes as loads, and sign-off leaves them out of
# fanout. Run 14's routed database had 11 nets over the fanout limit of 8 only
# by the diodes of the global-route stage (up to nine on one net). The first
# round buffered them on wire-load estimates (EST-0027), and once routed its
# new buffers drove 0.25 pF at a slew of 1.57 ns, for -1.25 ns at the slow
# corner, as run 13's first round did. The diodes are therefore taken off
# their nets while the cells are repaired and put back after; a diode whose
# net the repair removed goes with it, and the antenna check of the round
# repairs what is left.
proc detach_diodes {} {
    global antenna_cell
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $antenna_cell} continue
        set iterm [$inst findITerm A]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend detached [list $inst [$net getName]]
        $iterm disconnect
    }
    return $detached
}

proc attach_diodes {detached} {
    set block [ord::get_db_block]
    set lost 0
    foreach entry $detached {
        lassign $entry inst name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            incr lost
            continue
        }
        [$inst findITerm A] connect $net
    }
    puts [format "antenna diodes: %d taken off for the repair, %d put back, %d removed with their nets" \
        [llength $detached] [expr {[llength $detached] - $lost}] $lost]
}

proc repair_round {round footprint} {
    global block reports filler_cells antenna_cell hold_margin eco_setup_margin
    remove_fillers
    global_route -start_incremental

    # Slew and load are repaired to 20% under their limits: the estimates read
    # short of the routed wires, and the first routed run left 16 pins over.
    set diodes [detach_diodes]
    repair_design {*}$footprint -slew_margin 20 -cap_margin 20
    repair_timing -setup -skip_last_gasp {*}$footprint -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}$footprint -allow_setup_violations
    attach_diodes $diodes
    detailed_placement

    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "round $round: wires removed: $cleared"
    global_route -end_incremental -congestion_report_file $reports/5_3_congestion_$round.rpt

    filler_placement $filler_cells
    global_connect
    detailed_route -droute_end_iter 64 -output_drc $reports/5_3_eco_drc.rpt -verbose 1

    set rounds 0
    while {[check_antennas -report_file $reports/5_3_antennas.txt] && $rounds < 3} {
        remove_fillers
        repair_antennas $antenna_cell -iterations 3
        filler_placement $filler_cells
        global_connect
        detailed_route -droute_end_iter 64 -output_drc $reports/5_3_eco_drc.rpt -verbose 1
        incr rounds
    }
    if {![design_is_routed]} {
        error "round $round left nets unrouted"
    }
}

extract_corners 5_3_eco_before
report_corners 5_3_eco_before

for {set round 1} {$round <= $eco_rounds} {incr round} {
    repair_round $round [expr {$round < 3 ? "-match_cell_footprint" : ""}]
    # The router's patches are lost in extraction, so the database is saved first.
    save_stage 5_route
    extract_corners 5_route
    report_corners 5_3_eco_round_$round
    if {[timing_met]} break
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_placement
check_supplies
report_stage 5_route
report_corners 5_route
