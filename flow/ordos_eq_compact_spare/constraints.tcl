# ==============================================================================
# constraints.tcl
# Constraint check that passes the spare registers
# ==============================================================================

# The spare registers have their clock pins tied low, so that they stay in
# reset until a metal-only change takes them into use. check_setup lists
# them as unclocked, and only those lines are taken out. Any other line, or
# a count that differs from the spare clock pins, still stops the stage.
proc check_constraints {} {
    global reports
    tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    set handle [open $reports/check_setup.txt w]
    puts $handle $messages
    close $handle

    set spare_pins [regexp -all -inline -line {^\s*spare_\d+_sdfrbp_1_\d+/CLK\s*$} $messages]
    set left {}
    foreach line [split $messages \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*spare_\d+_sdfrbp_1_\d+/CLK\s*$} $line]} continue
        if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == [llength $spare_pins]} continue
        lappend left $line
    }
    puts "spare register clock pins left out of check_setup: [llength $spare_pins]"
    if {[llength $left]} {
        error "check_setup found unconstrained or unclocked logic, see $reports/check_setup.txt"
    }
}
