# ==============================================================================
# check_common.tcl
# Settings and failure line of the OpenROAD checks
# ==============================================================================

# The check sets check_name before it sources this file.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc check_fail {reason} {
    puts "CHECK $::check_name FAIL: $reason"
    exit 1
}

# The Liberty of every corner, each file checked first.
proc read_check_libraries {} {
    global corner_libs
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            if {![file exists $lib]} { check_fail "missing Liberty $lib" }
        }
    }
    if {[catch read_corners message]} { check_fail "Liberty not read: $message" }
}

# Pins on the net of the clk port: a built tree obeys the kit's fanout limit
# of 8, so more than that means the ideal net.
proc clock_port_loads {} {
    if {[catch {llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]} loads]} {
        check_fail "no net on the clk port"
    }
    return $loads
}

# A name in the SDC that matches nothing only warns in OpenSTA, so the check
# fails on that warning.
proc read_check_constraints {sdc} {
    if {![file exists $sdc]} { check_fail "missing constraints $sdc" }
    if {[catch {tee -variable messages [list read_sdc $sdc]} message]} {
        check_fail "constraints not read: $message"
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* matched).*$} $messages]
    if {[llength $unmatched]} {
        check_fail "constraints name objects that do not exist: [lindex $unmatched 0]"
    }
}
