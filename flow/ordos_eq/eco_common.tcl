# ==============================================================================
# eco_common.tcl
# Procedures of the post-route repair stages
# ==============================================================================

# 1 when setup at every corner and hold at every corner meet.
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

# Setup repair with the given margin. On run 14's ECO result, the repair at a
# margin of 0.15 ns stopped with RSZ-0074 (no tree from the global routes of
# a net that it had reached); the repair is then run again, on what the
# stopped one left, at two thirds and at one third of the margin.
proc repair_setup {footprint margin} {
    foreach scale {1.0 0.667 0.333} {
        set try [expr {$margin * $scale}]
        if {![catch {repair_timing -setup -skip_last_gasp {*}$footprint -setup_margin $try} message]} {
            return
        }
        puts "setup repair at a margin of [format %.3f $try] ns stopped: $message"
    }
    error "setup repair stopped at every margin"
}

# A round repairs on the extraction, legalizes, removes every signal wire and
# routes again from the guides. Removing only the wires of touched nets left
# segments that the router refused (DRT-1010, non-orthogonal wire) on nets
# whose cells had moved by a site.
proc repair_round {round footprint {prefix 5_3_eco} {setup_margin ""}} {
    global block reports filler_cells antenna_cell hold_margin eco_setup_margin
    if {$setup_margin eq ""} {
        set setup_margin $eco_setup_margin
    }
    remove_fillers
    global_route -start_incremental

    # Slew and load are repaired to 20% under their limits: the estimates read
    # short of the routed wires, and the first routed run left 16 pins over.
    set diodes [detach_diodes]
    repair_design {*}$footprint -slew_margin 20 -cap_margin 20
    repair_setup $footprint $setup_margin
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
    global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion_$round.rpt

    filler_placement $filler_cells
    global_connect
    detailed_route -droute_end_iter 64 -output_drc $reports/${prefix}_drc.rpt -verbose 1

    set rounds 0
    while {[check_antennas -report_file $reports/${prefix}_antennas.txt] && $rounds < 3} {
        remove_fillers
        repair_antennas $antenna_cell -iterations 3
        filler_placement $filler_cells
        global_connect
        detailed_route -droute_end_iter 64 -output_drc $reports/${prefix}_drc.rpt -verbose 1
        incr rounds
    }
    if {![design_is_routed]} {
        error "round $round left nets unrouted"
    }
}
