# ==============================================================================
# global_route.tcl
# Global routing, antenna diodes and hold repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl

open_stage 4_cts
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Input pin diodes
# ------------------------------------------------------------------------------
# The top's routes reach the block's input pins, and the abstract carries no
# antenna figures for them, so the top's router cannot see how much metal
# its nets may gather. Each input port's first gates get an antenna diode
# beside them, inside the block, which protects them whatever the top routes.
proc protect_input_pins {diode} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode]
    if {$master eq "NULL"} {
        error "no cell $diode"
    }
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            error "input [$bterm getName] has no net"
        }
        set gates 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                error "input [$bterm getName] drives macro [$inst getName] directly"
            }
            set name "input_diode_$count"
            set diode_inst [odb::dbInst_create $block $master $name]
            lassign [$inst getLocation] x y
            $diode_inst setLocation $x $y
            $diode_inst setPlacementStatus PLACED
            [$diode_inst findITerm A] connect $net
            incr count
            incr gates
        }
        if {$gates == 0} {
            error "input [$bterm getName] drives no gate"
        }
    }
    return $count
}
set input_diodes [protect_input_pins $antenna_cell]
puts "input pin diodes: $input_diodes"
detailed_placement
global_connect
check_placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The route is kept when it overflows, so that the congestion map can be read,
# and the stage stops after the database is saved. The router writes the
# congestion report only where edges overflow.
pin_access
set congestion_report $reports/5_1_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $congestion_report
set overflow [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]

# ------------------------------------------------------------------------------
# Repair on global route parasitics
# ------------------------------------------------------------------------------
if {$overflow == 0} {
    estimate_parasitics -global_routing
    report_corners 5_1_before_repair

    # Setup reads pessimistic here and recovers once extracted, and repairing it
    # took over 15 minutes without a pass. Only slew, load and hold are
    # repaired, and setup is left to the routed database.
    # Slew and load are repaired to 20% under their limits: the estimates read
    # short of the routed wires, and the first routed run left 16 pins over.
    repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
    repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -allow_setup_violations

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
if {$overflow == 0} {
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
    check_placement
    check_antennas -report_file $reports/5_1_antennas.txt
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
global_connect
check_supplies
estimate_parasitics -global_routing
report_stage 5_1_grt
report_corners 5_1_grt
write_guides $build/5_1_route.guide

save_stage 5_1_grt
if {$overflow > 0} {
    error "global route overflows, see $congestion_report"
}
