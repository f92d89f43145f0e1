# ==============================================================================
# final.tcl
# Final database, DEF, netlist and reports
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl
source $root/flow/lib/corner_spef.tcl

open_stage 5_4_fix
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
global_connect
check_supplies
check_placement
if {![design_is_routed]} {
    error "nets are left unrouted"
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_corners 6_final
check_antennas -report_file $reports/6_final_antennas.txt
report_stage 6_final
report_corners 6_final
tee -file $reports/6_final.clocks.txt -quiet {report_clock_skew -setup}
tee -file $reports/6_final.clocks.txt -append -quiet {report_clock_skew -hold}

# ------------------------------------------------------------------------------
# SRAM output loads
# ------------------------------------------------------------------------------
# Worst load on each SRAM's read-data outputs at each corner, against the
# pin's own limit in the SRAM's Liberty.
set lines [format "%-16s %-8s %-14s %9s %9s\n" macro corner pin load_fF limit_fF]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach corner [dict keys $corner_libs] {
        set worst ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            tee -variable text -quiet [list report_net -corner $corner -digits 5 [[$iterm getNet] getName]]
            if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
                error "no total capacitance reported for the net of $pin"
            }
            set load [expr {$high eq "" ? $low : $high}]
            if {$worst eq "" || $load > [lindex $worst 1]} {
                set worst [list $pin $load]
            }
        }
        if {$worst eq ""} continue
        lassign $worst pin load
        # The SRAM views give one output capacitance limit, in pF.
        set lib [lsearch -inline [dict get $corner_libs $corner] "*/[[$inst getMaster] getName]_*"]
        set handle [open $lib]
        set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} [read $handle]]
        close $handle
        if {![llength $limits]} {
            error "no max_capacitance in $lib"
        }
        set limit [tcl::mathfunc::min {*}[lmap {match value} $limits {set value}]]
        append lines [format "%-16s %-8s %-14s %9.2f %9.2f\n" [$inst getName] $corner [lindex [split $pin /] 1] \
            [expr {$load * 1000}] [expr {$limit * 1000}]]
    }
}
puts -nonewline $lines
set handle [open $reports/6_final.sram_loads.txt w]
puts -nonewline $handle $lines
close $handle
