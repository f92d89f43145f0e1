# ==============================================================================
# global_route.tcl
# Whole global route after the repair of 2.1's global route stage
# ==============================================================================

# The stage routes the nets that its repair changed incrementally. On 2.1's
# tree database that incremental route ended with congestion (GRT-0116),
# while a whole route of the same repaired netlist with the stage's
# congestion iterations had no overflow (run 28, record section 2.3). The
# incremental route is therefore ended with congestion allowed and followed
# by a whole route, which stops the stage on any overflow that is left.
rename global_route spare_global_route
proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] < 0} {
        return [uplevel 1 [list spare_global_route {*}$args]]
    }
    set report [lindex $args [expr {[lsearch -exact $args -congestion_report_file] + 1}]]
    spare_global_route -end_incremental -allow_congestion
    file delete -force $report
    spare_global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $report
    if {[file exists $report] && [file size $report] > 0} {
        error "global route overflows after the repair, see $report"
    }
}
