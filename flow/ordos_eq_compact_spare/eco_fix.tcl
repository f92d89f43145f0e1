# ==============================================================================
# eco_fix.tcl
# Last repair of 2.1 with no useful skew on clock gates
# ==============================================================================

# 2.0's useful skew takes every failing endpoint with a clock pin for a
# capture register, so a clock gate whose enable path fails gets buffers in
# front of its clock pin too. On run 28 the first round put three in front of
# u_gate_coef, which delays every register under the gate. The hold repair
# then put delay cells on the paths into those registers, and a tap's path
# from update_q to coef_acc_q missed by 0.58 ns through two of them (record,
# section 2.6). In 2.1 the step leaves clock gates out.
set skew_register_test {[$inst findITerm CLK] eq "NULL"}
set skew_gate_test     {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"}

trace add execution proc leave {apply {{command code result op} {
    if {[lindex $command 1] ne "skew_capture_registers"} return
    set body [info body skew_capture_registers]
    if {[string first $::skew_gate_test $body] >= 0} return
    set first [string first $::skew_register_test $body]
    if {$first < 0 || $first != [string last $::skew_register_test $body]} {
        error "skew_capture_registers no longer tests for a clock pin as 2.1 expects"
    }
    proc skew_capture_registers [info args skew_capture_registers] \
        [string map [list $::skew_register_test $::skew_gate_test] $body]
}}}

# Each round runs in an openroad session of its own through the compact
# stage, which would leave out 2.1's wrappers, so the rounds run through 2.1's
# stage instead.
rename exec spare_exec
proc exec {args} {
    set compact_stage [file join $::compact_dir stage.tcl]
    set spare_stage   [file join $::spare_dir stage.tcl]
    uplevel 1 [list spare_exec {*}[lmap word $args {expr {$word eq $compact_stage ? $spare_stage : $word}}]]
}
