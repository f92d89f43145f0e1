# ==============================================================================
# eco.tcl
# Post-route timing repair of the compact derivative
# ==============================================================================

# The stage is 1.x's, with one change: each round repairs with the trees and
# estimates of the placement, as the last repair stage (eco_fix.tcl) does, in
# place of the global routes held in the session, and routes the block
# globally again after its repair.
#
# On the routed database the resizer builds the tree of a net that it would
# buffer from the global routes held in the session, and that fails here:
# - In every round of release 1.x's stage (run 15) and in run 22's first
#   round, the setup repair inserted no buffer. It only resized cells and
#   swapped pins, while it logged failed trees (RSZ-0075, "makeBufferedNet
#   failed for driver"): 221 warnings in run 15's stage, and 1,001 in run 22's
#   first round, where the message limit stopped them. Run 22's first round
#   left setup at -0.888 ns after routing.
# - In run 22's second round, after the antenna repair on the detailed
#   routes, the same step stopped the stage at the repair's first move:
#     [ERROR RSZ-0074] Failed to build tree from global routes for pin
#     '_151516_/Y' and net '_064751_' ... found route to 1 pins, expected 2
#   on a net of three pins beside each other whose guides reach every pin.
# A full global route of the placement before the round (with the wires
# removed first, since the global router leaves a net with detailed wires
# unrouted) did not mend the trees: the first round then gave the same 1,001
# warnings, moves and result. The last repair stage met the same failure in
# 1.x and clears the route guides and sets the placement as the source of
# the estimates of changed nets; that is done here at the point where 1.x's
# round opens its incremental route. Every other net keeps the extraction
# that the stage read. Where 1.x's round closes the incremental route, after
# it has removed every signal wire, the block is routed globally anew with
# the global-route stage's layer adjustments and without congestion allowed,
# since the guides are gone.
rename global_route compact_global_route
proc global_route {args} {
    if {"-start_incremental" in $args} {
        grt::clear_route_guides
        est::set_parasitics_src placement
        puts "round repair: route guides cleared, changed nets estimated from the placement"
        return
    }
    if {"-end_incremental" in $args} {
        dict for {layer adjustment} $::route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set options [lsearch -all -inline -not -exact $args -end_incremental]
        uplevel 1 [list compact_global_route -congestion_iterations 30 {*}$options]
        return
    }
    uplevel 1 [list compact_global_route {*}$args]
}

source [file join $release_dir eco.tcl]
