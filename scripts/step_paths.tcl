# ==============================================================================
# step_paths.tcl
# Slack of the engine step enable paths
# ==============================================================================

source [file join [file dirname [info script]] .. flow ordos_eq setup.tcl]
source $root/flow/lib/common.tcl
source $root/flow/lib/corner_spef.tcl

set check_name step_paths
source [file join [file dirname [info script]] check_common.tcl]

set database        [setting STEP_DB $build/6_final.odb]
set spef_dir        [setting STEP_SPEF_DIR ""]
set sdc             [setting STEP_SDC $root/constraints/${design}_func.sdc]
set setup_min       [setting STEP_SETUP_MIN 1.0]
set input_setup_min [setting STEP_INPUT_SETUP_MIN 0.0]

if {![string is double -strict $setup_min]} { check_fail "STEP_SETUP_MIN is not a number: $setup_min" }
if {![string is double -strict $input_setup_min]} {
    check_fail "STEP_INPUT_SETUP_MIN is not a number: $input_setup_min"
}
if {$spef_dir eq ""} { check_fail "no parasitics, set STEP_SPEF_DIR to the SPEF folder that sign-off writes" }

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------
if {![file exists $database]} { check_fail "missing database $database" }
if {[catch {read_db $database} message]} { check_fail "database $database not read: $message" }

read_check_libraries

# ------------------------------------------------------------------------------
# Clocks and constraints
# ------------------------------------------------------------------------------
# The memories' clock lead exists only on the built tree, so a database whose
# clk port still drives its ideal net is refused.
set clock_loads [clock_port_loads]
set ::clock_tree_built [expr {$clock_loads <= 8}]
if {!$::clock_tree_built} {
    check_fail "clk fans out to $clock_loads pins, the step paths need a database with its clock tree"
}

read_check_constraints $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Sign-off writes each corner's SPEF with the corner's capacitance scale
# already in its *C_UNIT line, so the files are read as they are. The unit is
# compared with the scale, because a nominal file would time the slow corner
# light.
dict for {corner names} $corner_names {
    set spef $spef_dir/[lindex $names 0].spef
    if {![file exists $spef]} { check_fail "missing parasitics $spef" }

    set unit ""
    set handle [open $spef r]
    for {set line 0} {$line < 100 && [gets $handle text] >= 0} {incr line} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $text -> unit]} break
    }
    close $handle
    set scale [dict get $::corner_cap_scale $corner]
    if {![string is double -strict $unit]} { check_fail "$spef has no '*C_UNIT <scale> PF' line in its header" }
    if {$unit != $scale} { check_fail "$spef has capacitance unit $unit pF, sign-off times $corner at $scale pF" }

    if {[catch {tee -variable messages [list read_spef -corner $corner $spef]} message]} {
        check_fail "$spef not read: $message"
    }
    set complaints [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
    if {[llength $complaints]} { check_fail "$spef does not fit the database: [lindex $complaints 0]" }
}

# Drivers that are left without parasitics, here the dangling outputs. A step
# path that crosses one of them would be timed without its wire.
if {[catch {tee -quiet -variable report {report_parasitic_annotation -report_unannotated}} message]} {
    check_fail "no parasitic annotation report: $message"
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
        $report -> unannotated_count unannotated_list partial_count partial_list]} {
    check_fail "parasitic annotation report not understood"
}
set unannotated [dict create]
foreach {count names} [list $unannotated_count $unannotated_list $partial_count $partial_list] {
    set pins [split [string trim $names] \n]
    if {[llength $pins] != $count} {
        check_fail "parasitic annotation report lists [llength $pins] drivers for a count of $count"
    }
    foreach pin $pins {
        dict set unannotated [string trim $pin] 1
    }
}

puts "design      $database"
puts "constraints $sdc"
puts "parasitics  SPEF from $spef_dir"

# ------------------------------------------------------------------------------
# Step source
# ------------------------------------------------------------------------------
# Endpoint pins, each with the step register that must launch it when the
# step is registered beside its loads. Synthesis names a register after the
# wire that it drives, so each delay memory's step_q is named mem_enable.
set endpoints {
    u_fft_engine.u_clock_gate.u_cell/GATE u_fft_engine.step_gate_q
    u_dly128.u_sram/A_MEN                 u_fft_engine.u_delay128.mem_enable
    u_dly128.u_sram/A_WEN                 u_fft_engine.u_delay128.mem_enable
    u_dly128.u_sram/A_REN                 u_fft_engine.u_delay128.mem_enable
    u_dly64.u_sram/A_MEN                  u_fft_engine.u_delay64.mem_enable
    u_dly64.u_sram/A_WEN                  u_fft_engine.u_delay64.mem_enable
    u_dly64.u_sram/A_REN                  u_fft_engine.u_delay64.mem_enable
}

set block [ord::get_db_block]
foreach {endpoint register} $endpoints {
    lassign [split $endpoint /] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { check_fail "no pin $endpoint" }
}

# Step registers by name, without the mapped cell's suffix.
set registers [dict create]
foreach {endpoint register} $endpoints {
    dict set registers $register {}
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_fft_engine.* $name]} continue
    regsub {\$.*$} $name {} stem
    regsub {\\\[0\\\]$} $stem {} stem
    if {[dict exists $registers $stem]} {
        dict lappend registers $stem $inst
    }
}
set present {}
set missing {}
dict for {register insts} $registers {
    if {[llength $insts] > 1} {
        check_fail "[llength $insts] instances match the step register $register"
    }
    if {[llength $insts] == 0} {
        lappend missing $register
        continue
    }
    if {[[lindex $insts 0] findITerm CLK] eq "NULL"} {
        check_fail "step register $register is [[[lindex $insts 0] getMaster] getName], not a flip-flop"
    }
    lappend present $register
}

proc signal_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

proc is_buffer {inst} {
    return [get_property [get_cells [$inst getName]] is_buffer]
}

set register_inputs {}
if {[llength $present] == [dict size $registers]} {
    set layout registered
    puts "layout      step registered beside its loads"
    foreach register $present {
        puts "            [[lindex [dict get $registers $register] 0] getName]"
    }

    # Register inputs
    foreach register $present {
        set inst [lindex [dict get $registers $register] 0]
        set data [$inst findITerm D]
        if {$data eq "NULL"} { check_fail "step register $register has no D pin" }
        if {[$data getNet] eq "NULL"} { check_fail "the D pin of step register $register is not connected" }
        lappend register_inputs [$inst getName]/D $register
    }
} elseif {[llength $present] == 0} {
    set layout decoded

    # The step net is followed from the gate's enable back through buffers to
    # the decoding gate, whose output every step path passes.
    set net [[[$block findInst u_fft_engine.u_clock_gate.u_cell] findITerm GATE] getNet]
    if {$net eq "NULL"} { check_fail "no net on u_fft_engine.u_clock_gate.u_cell/GATE" }
    for {set level 0} {1} {incr level} {
        set drivers [signal_drivers $net]
        if {[llength $drivers] != 1} { check_fail "the step net [$net getName] has [llength $drivers] cell drivers" }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        if {![is_buffer $inst]} break
        if {$level > 50} { check_fail "no end to the buffers ahead of the gate's enable" }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} { check_fail "buffer [$inst getName] has [llength $inputs] inputs" }
        set net [[lindex $inputs 0] getNet]
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        check_fail "the gate's enable comes from register [$inst getName], which is none of the step registers"
    }
    set step_net [$net getName]
    set step_pin [$inst getName]/[[$driver getMTerm] getName]

    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock] || ![is_buffer $load]} continue
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree [$output getNet]
                }
            }
        }
    }
    puts "layout      step decoded, no step registers"
    puts "            step net $step_net from $step_pin, [llength $tree] nets with its buffers"
} else {
    check_fail "missing step register [join $missing {, }], found only [join $present {, }]"
}

# ------------------------------------------------------------------------------
# Step paths
# ------------------------------------------------------------------------------
# Every search warns again that clk and ring_clk share no period. Their
# crossings are bounded by set_max_delay in the constraints and no step path
# crosses, so the warning is silenced.
suppress_message STA 1010

proc worst_path {launch corner delay endpoint} {
    set paths [find_timing_paths {*}$launch -to [get_pins $endpoint] -path_delay $delay \
        -scenes $corner -group_path_count 1]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            check_fail "slack into $endpoint at $corner is not a number: $slack"
        }
        set end [get_full_name [get_property $path endpoint]]
        if {$end ne $endpoint} {
            check_fail "a path to $endpoint ends at $end"
        }
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $path $slack]
        }
    }
    return $worst
}

# The launch restricts each search to the step: from the endpoint's own step
# register, or through the decoding gate. Other paths into the same pins,
# such as those from write_phase, are left out. A step register's D pin is
# searched from every launch.
set targets {}
foreach {endpoint register} $endpoints {
    if {$layout eq "registered"} {
        set launch [list -from [get_cells [[lindex [dict get $registers $register] 0] getName]]]
    } else {
        set launch [list -through [get_pins $step_pin]]
    }
    lappend targets $endpoint $register $launch output
}
foreach {endpoint register} $register_inputs {
    lappend targets $endpoint $register {} input
}

set checks [list slow setup max]
foreach corner [dict keys $corner_libs] {
    lappend checks $corner hold min
}

set rows {}
set setup_bound    [dict create output $setup_min input $input_setup_min]
set setup_failures [dict create output {} input {}]
set worst_setup    [dict create]
set hold_failures  {}
set worst_hold     [dict create]
foreach {endpoint register launch kind} $targets {
    foreach {corner check delay} $checks {
        if {[catch {worst_path $launch $corner $delay $endpoint} worst]} {
            check_fail "no $check paths into $endpoint at $corner: $worst"
        }
        if {$worst eq ""} {
            if {$kind eq "input"} {
                check_fail "no $check path into $endpoint, the input of step register $register, at $corner"
            }
            if {$layout eq "registered"} {
                check_fail "no $check path into $endpoint from its step register $register at $corner"
            }
            check_fail "no $check path into $endpoint through the step net at $corner"
        }
        lassign $worst path slack

        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            if {[dict exists $unannotated $pin]} {
                check_fail "the step path into $endpoint crosses $pin, whose net has no parasitics"
            }
        }

        set start [get_full_name [get_property $path startpoint]]
        regsub {/[^/]*$} $start {} start
        regsub {\$.*$} $start {} start
        lappend rows [list $endpoint $start $corner $check [format %.3f $slack]]

        if {$check eq "setup"} {
            if {![dict exists $worst_setup $kind] || $slack < [dict get $worst_setup $kind]} {
                dict set worst_setup $kind $slack
            }
            if {$slack < [dict get $setup_bound $kind]} {
                dict lappend setup_failures $kind [list $slack $endpoint]
            }
        } else {
            if {![dict exists $worst_hold $corner] || $slack < [dict get $worst_hold $corner]} {
                dict set worst_hold $corner $slack
            }
            if {$slack < 0} { lappend hold_failures [list $slack $endpoint $corner] }
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set header {endpoint {start register} corner check slack}
set widths {}
foreach column {0 1 2 3 4} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set row_format [format "%%-%ds  %%-%ds  %%-%ds  %%-%ds  %%%ds" {*}$widths]
puts ""
puts [format $row_format {*}$header]
foreach row $rows {
    puts [format $row_format {*}$row]
}
puts ""
puts [format "worst setup slow     %7.3f ns, bound %.3f ns" [dict get $worst_setup output] $setup_min]
if {[dict exists $worst_setup input]} {
    puts [format "worst setup slow     %7.3f ns into the step registers, bound %.3f ns" \
        [dict get $worst_setup input] $input_setup_min]
}
foreach corner [dict keys $corner_libs] {
    puts [format "worst hold  %-8s %7.3f ns" $corner [dict get $worst_hold $corner]]
}

set failures {}
set output_failures [dict get $setup_failures output]
if {[llength $output_failures]} {
    lassign [lindex [lsort -real -index 0 $output_failures] 0] slack endpoint
    lappend failures [format "setup slack below %.3f ns at slow into %d of %d endpoints, worst %.3f ns into %s" \
        $setup_min [llength $output_failures] [expr {[llength $endpoints] / 2}] $slack $endpoint]
}
set input_failures [dict get $setup_failures input]
if {[llength $input_failures]} {
    lassign [lindex [lsort -real -index 0 $input_failures] 0] slack endpoint
    lappend failures [format "setup slack below %.3f ns at slow into the D pin of %d of %d step registers, worst %.3f ns into %s" \
        $input_setup_min [llength $input_failures] [expr {[llength $register_inputs] / 2}] $slack $endpoint]
}
foreach failure [lsort -real -index 0 $hold_failures] {
    lassign $failure slack endpoint corner
    lappend failures [format "hold slack %.3f ns at %s into %s" $slack $corner $endpoint]
}
if {[llength $failures]} {
    check_fail [join $failures ", "]
}
puts "CHECK step_paths PASS"
