# ==============================================================================
# eco_fix.tcl
# Last timing repair on the routed database, as a stage of its own
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl
source $root/flow/lib/corner_spef.tcl

open_stage 5_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
set_dont_use $dont_use
set block [ord::get_db_block]

source $root/flow/ordos_eq/eco_common.tcl

# The ECO stage's rounds each route the whole block again, and the new wires
# move paths that had met: run 14's three rounds left -0.059, -0.109 and
# -0.038 ns at the slow corner, each time on other endpoints than the round
# had repaired, up to 0.11 ns from the repair's own estimate. This stage runs
# one more such round, with resizing, on paths within 0.15 ns of the limit,
# and only if the ECO stage's result misses. It is a stage of its own so that
# it starts from the saved result of the ECO stage.
#
# Keeping the routed wires and routing again only the nets that the repair
# touched was tried first on run 14's second-round database: the router
# refused the kept wires that end on an SRAM's or a port's off-grid pin
# (DRT-1010, non-orthogonal wire), and once those nets were routed again too it
# started its first pass with 745,000 violations and did not reduce them.
set eco_setup_margin 0.1
set fix_setup_margin 0.15

extract_corners 5_4_fix_before
report_corners 5_4_fix_before

if {[timing_met]} {
    puts "timing met on the ECO stage's result: no repair"
} else {
    repair_round 1 "" 5_4_fix $fix_setup_margin
}
# The router's patches are lost in extraction, so the database is saved first.
save_stage 5_4_fix
extract_corners 5_4_fix

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_placement
check_supplies
report_stage 5_4_fix
report_corners 5_4_fix
