# ==============================================================================
# eco.tcl
# Post-route timing repair of the compact derivative
# ==============================================================================

# The stage is 1.x's, with one change: each round repairs on global routes
# made afresh from the placement.
#
# Each round of 1.x's stage opens an incremental global route on the routed
# database, and the resizer builds the trees of the nets that it would buffer
# from the global routes held in the session. Those routes did not serve on
# run 22:
# - Round 1, in a fresh session on the route stage's database, could not build
#   the trees of 169 drivers (1,001 warnings RSZ-0075, "makeBufferedNet failed
#   for driver", before the message limit) and inserted no buffer: its setup
#   repair only resized 230 cells and swapped pins, and setup went from
#   -0.819 to -0.888 ns. Release 1.x's first round gave 221 such warnings.
# - Round 2, after the antenna repair on the detailed routes (GRT-0121, "the
#   routing source is detailed routing"), stopped on a net of three pins
#   beside each other whose guides reach every pin (_064751_):
#     [ERROR RSZ-0074] Failed to build tree from global routes for pin
#     '_151516_/Y' and net '_064751_' ... found route to 1 pins, expected 2
# Here, before each round's incremental route opens, every signal wire is
# removed (as the round does after its repair in any case) and all nets are
# routed globally with the global-route stage's layer adjustments, without
# congestion allowed. The wires go first because the global router leaves a
# net that has detailed wires unrouted (on run 22's route database a full
# global route with the wires in place routed no net; without them it routed
# 114,494 nets in 47 s with no overflow). The global route also replaces the
# extraction in the timer with its own estimates (on run 22's route database
# the decision loop read +0.785 ns after it against -0.046 ns extracted), so
# the stage's last extraction is read again before the round's repair, which
# then repairs on the extraction as in 1.x.
rename write_spef compact_write_spef
proc write_spef {args} {
    set ::compact_extraction [file normalize [lindex $args end]]
    uplevel 1 [list compact_write_spef {*}$args]
}

rename global_route compact_global_route
proc global_route {args} {
    if {"-start_incremental" in $args} {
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
        puts "global route of the placement before the round: wires removed: $cleared"
        compact_global_route -congestion_iterations 30 -verbose
        if {![info exists ::compact_extraction]} {
            error "no extraction written in this session to repair on"
        }
        puts "extraction read again: $::compact_extraction"
        read_corner_spef $::compact_extraction
    }
    uplevel 1 [list compact_global_route {*}$args]
}

source [file join $release_dir eco.tcl]
