# ==============================================================================
# eco_fix.tcl
# Last repair of 2.1 with its own useful-skew tests
# ==============================================================================

# 2.0's useful-skew step is patched in two places, each found exactly once in
# its body or the stage stops.
#
# It takes every failing endpoint with a clock pin for a capture register,
# so a clock gate whose enable path fails gets buffers in front of its clock
# pin too. On run 28 the first round put three in front of u_gate_coef,
# which delays every register under the gate. The hold repair then put delay
# cells on the paths into those registers, and a tap's path from update_q to
# coef_acc_q missed by 0.58 ns through two of them (record, section 2.6).
# In 2.1 the step leaves clock gates out.
#
# Its hold test reads every input of the register, the scan input too. On
# the second attempt the spectral multiplier's product registers, which
# launch paths with 4 ns of setup slack, got no skew because the hop from
# the previous flop of their chain had 0.11 to 0.15 ns of hold at the fast
# corner, under the step's 0.18 ns (record, section 2.7). In 2.1 the test
# reads the functional inputs only, and the round's hold repair mends the
# scan hop, which is short and has the whole period of setup to spare.
set skew_patches {
    {[$inst findITerm CLK] eq "NULL"}
    {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"}
    {lappend data $pin}
    {if {[get_property $pin lib_pin_name] ni {SCD SCE}} { lappend data $pin }}
}

trace add execution proc leave {apply {{command code result op} {
    if {[lindex $command 1] ne "skew_capture_registers"} return
    set body [info body skew_capture_registers]
    if {[string first [lindex $::skew_patches end] $body] >= 0} return
    foreach {old new} $::skew_patches {
        set first [string first $old $body]
        if {$first < 0 || $first != [string last $old $body]} {
            error "skew_capture_registers no longer holds '$old' once, as 2.1 expects"
        }
    }
    proc skew_capture_registers [info args skew_capture_registers] [string map $::skew_patches $body]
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
