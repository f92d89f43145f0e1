# ==============================================================================
# eco.tcl
# Post-route timing repair of the compact derivative
# ==============================================================================

# The stage is 1.x's, with one change: a round that follows an antenna repair
# in the same session starts from a new global route of the placement.
#
# Each round of 1.x's stage opens an incremental global route, and the resizer
# builds the trees of the nets that it buffers from the global routes held in
# the session. The first round, in a fresh session, starts from the database
# as the route stage saved it. After a detailed route, repair_antennas takes its routes
# from the detailed router (GRT-0121, "the routing source is detailed
# routing"), and the next round's repair then works on routes made from the
# detailed wires. On run 22, round 2 stopped there on a net of three pins
# beside each other, whose guides reach every pin (_064751_, driver _151516_/Y):
#   [ERROR RSZ-0074] Failed to build tree from global routes for pin
#   '_151516_/Y' and net '_064751_' ... found route to 1 pins, expected 2
# Release 1.x's three rounds passed the same sequence, since no net that they
# buffered had such a route. Here, before the incremental route of a round
# that follows an antenna repair opens, every signal wire is removed (as the
# round does after its repair in any case) and a full global route of the
# placement, with the global-route stage's layer adjustments and without
# congestion allowed, replaces those routes: the global router leaves a net
# that has detailed wires unrouted. The round then repairs on the extraction
# read before, as the first round does. The first round is unchanged: no
# antenna repair has run in its session.
set compact_antenna_repairs 0

rename repair_antennas compact_repair_antennas
proc repair_antennas {args} {
    incr ::compact_antenna_repairs
    uplevel 1 [list compact_repair_antennas {*}$args]
}

rename global_route compact_global_route
proc global_route {args} {
    if {"-start_incremental" in $args && $::compact_antenna_repairs > 0} {
        dict for {layer adjustment} $::route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set cleared 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        puts "global route of the placement before the round: wires removed: $cleared,\
            $::compact_antenna_repairs antenna repairs in this session"
        compact_global_route -congestion_iterations 30 -verbose
        set ::compact_antenna_repairs 0
    }
    uplevel 1 [list compact_global_route {*}$args]
}

source [file join $release_dir eco.tcl]
