# ==============================================================================
# eco_fix.tcl
# Last timing repair of the compact derivative on the routed database
# ==============================================================================

# The stage is 1.x's: rounds that repair what still misses, legalize only the
# changed cells and route again only their nets, with each round's extraction
# in a session of its own. The derivative changes it in these ways, each
# described where it is set below:
# - each round runs in an openroad session of its own, and rounds go on until
#   the derivative's goals are met, not only until no slack is negative;
# - hold is repaired to the stage's hold margin in every round;
# - the first round moves the registers on port paths to the clock's mean
#   arrival (scan chain heads, and a branch of their own for late output
#   registers) and sizes up the clock buffers whose pins read a slow slew;
# - its setup repair does not buffer, long wires get a buffer beside their
#   driver, capture registers with slack to spare on their launch side get
#   useful skew (port registers excepted), and the decision loop is repaired
#   to its own check's bound.
#
# ------------------------------------------------------------------------------
# Rounds, each in a session of its own
# ------------------------------------------------------------------------------
# Run 23's second round stopped at its first move on EST-0104 (inconsistent
# parasitics state), which the estimator raises when a repair command starts
# on a netlist that was edited since its last update outside such a command:
# there, by the first round's legalization, routing and fillers, in the same
# session. So each round runs in an openroad session of its own, which reads the previous
# round's saved database and extraction as 1.x's first round reads the ECO
# stage's (a folder of the round, whose 5_route files are those of the last
# round). 1.x's rounds stop once no slack is negative; the derivative's goals
# are setup at least 0.025 ns at the slow corner, hold at least 0.04 ns at
# every corner and the loop at least its own bound: on run 23 the ECO stage
# left hold at +0.006 ns and 1.x's rounds would have stopped there. The
# stage's goals, fix_goal_setup and fix_goal_hold, are 5 ps over those, for
# the distance between the stage's extraction and sign-off's. Rounds run while
# a goal is missed, up to fix_goal_rounds in all, and each round's session
# writes what it met to reports/5_4_fix_goals_N.txt.
set fix_goal_rounds 5
set fix_goal_setup  0.030
set fix_goal_hold   0.045

if {![info exists ::env(FIX_ROUND)]} {
    source [file join $compact_dir setup.tcl]
    file mkdir $reports
    foreach file [glob -nocomplain $reports/5_4_fix_goals_*.txt] {
        file delete $file
    }
    set met 0
    for {set round 1} {$round <= $fix_goal_rounds && !$met} {incr round} {
        set folder $build
        if {$round > 1} {
            set folder $build/5_4_fix_round_$round
            file delete -force $folder
            file mkdir $folder/reports
            file link -symbolic $folder/5_route.odb $build/5_4_fix.odb
            file link -symbolic $folder/5_route.spef $build/5_4_fix.spef
        }
        exec env FIX_ROUND=$round FLOW_BUILD=$folder STAGE=eco_fix.tcl \
            openroad -threads $::env(FLOW_THREADS) -no_init -exit -log $build/5_4_fix_round_$round.log \
            [file join $compact_dir stage.tcl] >@ stdout 2>@ stderr
        if {$round > 1} {
            file rename -force $folder/5_4_fix.odb $build/5_4_fix.odb
            file rename -force $folder/5_4_fix.spef $build/5_4_fix.spef
            foreach file [glob -nocomplain -directory $folder/reports *] {
                if {![string match 5_4_fix_before* [file tail $file]]} {
                    file copy -force $file $reports
                }
            }
        }
        set handle [open $reports/5_4_fix_goals_$round.txt]
        set line [gets $handle]
        close $handle
        puts "fix round $round: $line"
        set met [string match "goals met*" $line]
    }
    if {!$met} {
        puts "the last repair ended after $fix_goal_rounds rounds with a goal missed"
    }
    exit
}

# The session's round: 1.x's loop runs exactly this one (its counter and its
# bound are held at the round), and its test of whether to run is the goals'.
set fix_session_round $::env(FIX_ROUND)
trace add variable ::round write {apply {{args} {
    if {$::round == 0} { set ::round [expr {$::fix_session_round - 1}] }
}}}
trace add variable ::fix_rounds write {apply {{args} { set ::fix_rounds $::fix_session_round }}}
trace add execution proc leave {apply {{command code result op} {
    if {[lindex $command 1] eq "timing_met"} {
        rename ::timing_met {}
        interp alias {} ::timing_met {} ::goals_met
    }
}}}

proc goals {} {
    global fix_goal_setup fix_goal_hold loop_setup_bound
    set setup 1e9
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    set hold 1e9
    foreach corner {slow fast typical} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
            set hold [expr {min($hold, [get_property $path slack])}]
        }
    }
    set loop [loop_slack]
    set met [expr {$setup >= $fix_goal_setup && $hold >= $fix_goal_hold && $loop >= $loop_setup_bound}]
    return [list $met [format "setup %.4f ns (goal %.3f), hold %.4f ns (goal %.3f), loop %.4f ns (bound %.2f)" \
        $setup $fix_goal_setup $hold $fix_goal_hold $loop $loop_setup_bound]]
}

proc goals_met {} {
    return [lindex [goals] 0]
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# - The resizer does not buffer (-skip_buffering). With the route guides
#   cleared and changed nets estimated from the placement, as this stage
#   does, its buffering strung chains of sg13g2_buf_1 rebuffers over run 22's
#   block (577 of one round's 1,070 rebuffers driven by another, 20 in a row
#   on the worst path) and the round routed to -1.725 ns from -0.819 ns
#   (runs/compact.rst, section 3.1, change 3).
# - Instead, before the repair, every net on a path within the stage's setup
#   margin whose driver is slow on a long wire gets one buffer beside its
#   driver, which takes all of the net's loads: the way 1.x's stage already
#   buffers the slow data pins of endpoints, applied to every net along such a
#   path. The derivative's misses are of that kind: drivers of size 1 or 2 on
#   0.06 to 0.13 pF (section 3.2), which sizing alone did not mend in the ECO
#   stage. A net qualifies when its driver is of size 1 or 2, a load pin
#   reads a slew over fix_data_slew at the slow corner, and its pins span over
#   long_wire_length (half the perimeter of their box; 150 um of Metal2 or
#   Metal3 carry about 0.026 pF). The buffer is an sg13g2_buf_4, or an
#   sg13g2_buf_8 where the pins span over long_wire_strong. A stronger driver
#   on a long wire needs a repeater along it, not beside it, and is left to
#   the repair.
set long_wire_length 150.0
set long_wire_strong 400.0
set long_wire_buffer {sg13g2_buf_4 sg13g2_buf_8}
set long_wire_round  [expr {$fix_session_round - 1}]

proc buffer_long_wires {} {
    global block fix_setup_margin fix_data_slew long_wire_length long_wire_strong long_wire_buffer \
        long_wire_round
    incr long_wire_round
    set micron [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $fix_setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set driver [sta::sta_to_db_pin $pin]
            if {$driver eq "NULL" || $driver eq ""} continue
            set net [$driver getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
            set master [[$driver getInst] getMaster]
            if {[$master isBlock] || ![regexp {_([0-9]+)$} [$master getName] -> size] || $size > 2} continue
            lassign [[$driver getInst] getLocation] x1 y1
            set x2 $x1
            set y2 $y1
            set loads {}
            set slow 0
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                lappend loads $load
                if {[get_property $load slew_max] > $fix_data_slew} { set slow 1 }
                lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
                set x1 [expr {min($x1, $x)}]
                set y1 [expr {min($y1, $y)}]
                set x2 [expr {max($x2, $x)}]
                set y2 [expr {max($y2, $y)}]
            }
            if {!$slow || ![llength $loads]} continue
            set length [expr {double($x2 - $x1 + $y2 - $y1) / $micron}]
            if {$length <= $long_wire_length} continue
            dict set nets [$net getName] [list $driver $loads $length]
        }
    }
    set count 0
    dict for {name entry} $nets {
        lassign $entry driver loads length
        set box [[$driver getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        incr count
        set cell [lindex $long_wire_buffer [expr {$length > $long_wire_strong}]]
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
            -buffer_name longwire${long_wire_round}_buf_$count -net_name longwire${long_wire_round}_net_$count
        puts [format "long wire %d: %s (%.0f um, driver %s): %s beside the driver" $long_wire_round \
            $name $length [[[$driver getInst] getMaster] getName] $cell]
    }
    puts "long wire round $long_wire_round: $count nets buffered"
}

# Useful skew. On run 22's database after one round of this stage, the 19
# endpoints that still missed (-0.205 to -0.004 ns) were the spectral
# multiplier's product registers, the DFE's error registers and a tap
# multiple, at the end of 35 gates of size 1 and 2 with no long wire, which
# neither sizing nor buffers mend. Every one of them launched paths with 3.5
# to 5.6 ns of setup slack (0.2 to 0.5 ns for error_q) and took paths with
# 0.40 to 0.88 ns of hold slack at the worst corner (runs/compact.rst,
# section 3.3). So before the repair, such a register's clock pin gets one
# skew_cell at a time between it and its leaf, beside the register, while its
# data pins still read under the margin, up to skew_limit, and only where the
# paths it launches keep skew_guard over the margin at the slow corner and
# the paths it takes keep skew_guard over the hold margin at every corner.
# Registers on port paths are left out: their clock is held to the mean
# arrival (port registers, below).
# skew_guard is more than one skew_cell's delay at any corner: on that
# database each sg13g2_buf_2 gave a register's data pins 0.111 ns at the slow
# corner and took 0.049 ns from its worst hold (a what-if in a session of its
# own, on placement estimates of the new nets).
set skew_cell  sg13g2_buf_2
set skew_limit 3
set skew_guard 0.12
set skew_round [expr {$fix_session_round - 1}]

proc register_slack {pins delay corners} {
    set slack 1e9
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -to $pins -group_path_count 1] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    }
    return $slack
}

proc launch_slack {clock_pin} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay max -scenes slow -from $clock_pin -group_path_count 1] {
        set slack [get_property $path slack]
    }
    return $slack
}

proc skew_capture_registers {} {
    global block fix_setup_margin hold_margin skew_cell skew_limit skew_guard skew_round
    incr skew_round
    set micron [$block getDbUnitsPerMicron]
    set registers [dict create]
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $fix_setup_margin] {
        set endpoint [get_property $path endpoint]
        set iterm [sta::sta_to_db_pin $endpoint]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
        dict set registers [$inst getName] [list $inst [get_cells -of_objects $endpoint]]
    }
    set count 0
    dict for {name entry} $registers {
        lassign $entry inst cell
        if {[dict exists [port_registers] $name]} continue
        set data {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                set clock_pin $pin
            } else {
                lappend data $pin
            }
        }
        set steps 0
        while {$steps < $skew_limit} {
            set setup [register_slack $data max slow]
            set launch [launch_slack $clock_pin]
            set hold [register_slack $data min {slow fast typical}]
            if {$setup >= $fix_setup_margin || $launch < $fix_setup_margin + $skew_guard
                || $hold < $hold_margin + $skew_guard} break
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            incr count
            insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin -location [list $x $y] \
                -buffer_name skew${skew_round}_buf_$count -net_name skew${skew_round}_net_$count
            incr steps
            puts [format "skew %d: %s setup %.3f, launch %.3f, hold %.3f ns: %s in front of its clock pin" \
                $skew_round $name $setup $launch $hold $skew_cell]
        }
    }
    puts "skew round $skew_round: $count buffers in front of [dict size $registers] registers' clock pins"
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Sign-off holds every register on a port path within 0.5 ns of the clock's
# mean arrival at each corner. Run 23 missed it at six: chain 1's first flop
# u_dfe.round_index_q[0] (1.324 ns late at the slow corner, at the end of
# u_gate_round's tree, 280 um from the gate) and five of the DFE's output
# registers (0.70 ns late, the other thirteen 0.46 to 0.48 ns), which hang
# under u_gate_output behind the tree stage's output capture buffers and five
# levels of that gate's tree; the output registers' data pins had 2.2 ns of
# setup slack or more (runs/compact.rst, section 4.2). The first round moves
# them before its repair:
# - a chain whose first flop is a port register more than port_target from
#   the mean at the slow corner takes, as its first flop, the nearest of its
#   next port_chain_reach flops that lies within port_target at every
#   corner; the chain keeps its flops and its length (the scan shift check
#   flushes the final netlist);
# - the output and input registers still later than port_target at the slow
#   corner get a branch of their own: one port_trunk_cell midway between the
#   deepest net of their tree whose driver is early enough for two stages of
#   about port_stage_delay and the registers' centroid, and port_leaf_cell
#   leaves of at most port_leaf_fanout registers each beside them. Tree
#   buffers left without a load are removed.
# The port-path registers are those that sign-off counts: registers that a
# path from an input or to an output reaches, the clocks, resets and the
# ports that the modes hold constant left out.
set port_target      0.30
set port_chain_reach 40
set port_exempt      {clk ring_clk rst_n ring_rst_n scan_en scan_mode}
set port_trunk_cell  sg13g2_buf_8
set port_leaf_cell   sg13g2_buf_4
set port_leaf_fanout 7
set port_stage_delay 0.20

set port_register_cache ""
proc port_registers {} {
    global port_register_cache port_exempt
    if {$port_register_cache ne ""} { return $port_register_cache }
    set found [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $port_exempt} continue
        if {[get_property $port direction] eq "input"} {
            foreach path [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 5000 \
                              -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                if {[get_property $pin is_port]} continue
                dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] $name
            }
        } else {
            foreach path [find_timing_paths -to $port -path_delay max -scenes slow -group_path_count 5000 \
                              -endpoint_path_count 5000 -unique_paths_to_endpoint] {
                set pin [get_property [lindex [get_property $path points] 0] pin]
                if {[get_property $pin is_port]} continue
                dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] $name
            }
        }
    }
    if {![dict size $found]} { error "no register on a port path" }
    set port_register_cache $found
    return $found
}

# {corner ns} of an instance's clock pin, and the clock's name.
proc clock_arrival_of {inst_name} {
    set pin [get_pins $inst_name/CLK]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $arrival] != 1} { error "$inst_name/CLK has [dict size $arrival] clocks" }
    dict for {clock corners} $arrival {
        return [list $clock [dict map {corner time} $corners { expr {$time * 1e9} }]]
    }
}

proc clock_means {} {
    set means [dict create]
    foreach clock {clk ring_clk} {
        lassign [::clock_arrival::measure $clock] name pins corners
        dict set means $clock [dict map {corner time} $corners { expr {$time * 1e9} }]
    }
    return $means
}

# Worst distance from the mean over the corners, and at the slow corner.
proc off_mean {inst_name means} {
    lassign [clock_arrival_of $inst_name] clock corners
    set worst 0.0
    dict for {corner time} $corners {
        set worst [expr {max($worst, abs($time - [dict get $means $clock $corner]))}]
    }
    return [list $worst [expr {[dict get $corners slow] - [dict get $means $clock slow]}]]
}

# The flops of a scan chain in order, from its scan-in port through the SCD
# pins, over any buffers and delay cells between them.
proc scan_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set next ""
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue] && $next eq ""} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next $inst
                    break
                }
                set master [[$inst getMaster] getName]
                if {![regexp {^sg13g2_(buf|dlygate)} $master] || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                lappend queue [[$inst findITerm X] getNet]
            }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next findITerm Q] getNet]
        if {[llength $chain] > 100000} { error "scan chain $index does not end" }
    }
    if {![llength $chain]} { error "scan chain $index has no flop" }
    return $chain
}

proc move_chain_heads {} {
    global core_chains ring_chain port_target port_chain_reach reports
    set means [clock_means]
    set registers [port_registers]
    set handle [open $reports/5_4_fix_port_registers.txt w]
    for {set index 0} {$index <= $ring_chain} {incr index} {
        set chain [scan_chain $index]
        set head [lindex $chain 0]
        lassign [off_mean [$head getName] $means] worst slow
        if {abs($slow) <= $port_target} continue
        lassign [$head getLocation] hx hy
        set best ""
        for {set k 1} {$k <= $port_chain_reach && $k < [llength $chain] - 1} {incr k} {
            set inst [lindex $chain $k]
            lassign [off_mean [$inst getName] $means] other
            if {$other > $port_target} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $hx) + abs($y - $hy)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $k $distance] }
        }
        if {$best eq ""} {
            error "scan chain $index: no flop among the first $port_chain_reach within $port_target ns of the mean"
        }
        lassign $best k distance
        set flop [lindex $chain $k]
        set after [lindex $chain [expr {$k + 1}]]
        set head_in  [[$head findITerm SCD] getNet]
        set flop_in  [[$flop findITerm SCD] getNet]
        set after_in [[$after findITerm SCD] getNet]
        foreach {inst net} [list $flop $head_in $head $after_in $after $flop_in] {
            set pin [$inst findITerm SCD]
            $pin disconnect
            $pin connect $net
            lappend ::port_touched_nets [$net getName]
        }
        set line [format "chain %d: first flop %s (%.3f ns from the mean at the slow corner) follows %s (%.3f ns at worst, %d flops on, %.0f um away), which comes first" \
            $index [$head getName] $slow [$flop getName] [lindex [off_mean [$flop getName] $means] 0] $k \
            [expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
        puts $line
        puts $handle $line
    }
    close $handle
}

# The clock tree net that drives a register, and the buffers above it up to
# the clock gate or the port: {net driver-instance} from the register up.
proc clock_path_up {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        lappend path [list $net $driver]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $path
}

proc place_cell {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Removes buffers of a clock tree that no longer drive anything, from the
# given nets up; the nets that lose a load lose their wires too.
proc prune_clock_nets {nets} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {$loads > 0 || [$net getBTermCount] > 0} {
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                lappend ::port_touched_nets [$net getName]
                continue
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            lappend next $input
        }
        set nets [lsort -unique $next]
    }
    return $removed
}

proc branch_late_port_registers {} {
    global port_target port_trunk_cell port_leaf_cell port_leaf_fanout port_stage_delay reports
    set block [ord::get_db_block]
    set db [ord::get_db]
    set means [clock_means]
    set groups [dict create]
    set lateness [dict create]
    dict for {name port} [port_registers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        lassign [off_mean $name $means] worst slow
        if {$slow <= $port_target} continue
        set path [clock_path_up $inst]
        set root [lindex $path end 0]
        dict lappend groups [$root getName] $inst
        dict lappend lateness [$root getName] $slow
    }
    set handle [open $reports/5_4_fix_port_registers.txt a]
    set count 0
    dict for {root_name insts} $groups {
        lassign [clock_arrival_of [[lindex $insts 0] getName]] clock corners
        set mean [dict get $means $clock slow]
        # The deepest net of the first register's path whose driver's output
        # is early enough for a trunk and a leaf.
        set tap ""
        foreach step [clock_path_up [lindex $insts 0]] {
            lassign $step net driver
            if {$driver eq ""} break
            set pin [get_pins [$driver getName]/[expr {[$driver findITerm X] ne "NULL" ? "X" : "GCLK"}]]
            set arrival [expr {[dict get [lindex [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] 1] slow] * 1e9}]
            if {$arrival <= $mean + $port_target - 2 * $port_stage_delay} {
                set tap $net
                break
            }
        }
        if {$tap eq ""} {
            error "no net early enough for the port registers under $root_name: [lmap inst $insts { $inst getName }]"
        }
        set sx 0
        set sy 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {double($sx) / [llength $insts]}]
        set cy [expr {double($sy) / [llength $insts]}]
        incr count
        set trunk [odb::dbInst_create $block [$db findMaster $port_trunk_cell] portclk_trunk_$count]
        set trunk_net [odb::dbNet_create $block portclk_trunk_net_$count]
        $trunk_net setSigType CLOCK
        [$trunk findITerm A] connect $tap
        [$trunk findITerm X] connect $trunk_net
        set tap_driver ""
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal]} { set tap_driver [$iterm getInst] }
        }
        lassign [$tap_driver getLocation] tx ty
        place_cell $trunk [expr {($tx + $cx) / 2.0}] [expr {($ty + $cy) / 2.0}]
        if {[$tap getWire] ne "NULL"} { odb::dbWire_destroy [$tap getWire] }
        lappend ::port_touched_nets [$tap getName] [$trunk_net getName]
        set old {}
        set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
        set leaves [expr {([llength $sorted] + $port_leaf_fanout - 1) / $port_leaf_fanout}]
        set per [expr {([llength $sorted] + $leaves - 1) / $leaves}]
        for {set leaf 0} {$leaf < $leaves} {incr leaf} {
            set members [lrange $sorted [expr {$leaf * $per}] [expr {($leaf + 1) * $per - 1}]]
            set lx 0
            set ly 0
            foreach member $members {
                lassign [[lindex $member 0] getLocation] x y
                incr lx $x
                incr ly $y
            }
            set buffer [odb::dbInst_create $block [$db findMaster $port_leaf_cell] portclk_leaf_${count}_$leaf]
            set leaf_net [odb::dbNet_create $block portclk_leaf_net_${count}_$leaf]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $trunk_net
            [$buffer findITerm X] connect $leaf_net
            place_cell $buffer [expr {double($lx) / [llength $members]}] [expr {double($ly) / [llength $members] + 3780}]
            lappend ::port_touched_nets [$leaf_net getName]
            foreach member $members {
                set pin [[lindex $member 0] findITerm CLK]
                lappend old [$pin getNet]
                $pin disconnect
                $pin connect $leaf_net
            }
        }
        set removed [prune_clock_nets [lsort -unique $old]]
        set line [format "port branch %d: %d registers under %s (up to %.3f ns late at the slow corner) on %s from %s, %d leaves; %d tree buffers left without a load removed" \
            $count [llength $insts] $root_name [tcl::mathfunc::max {*}[dict get $lateness $root_name]] \
            $port_trunk_cell [$tap getName] $leaves $removed]
        puts $line
        puts $handle $line
    }
    close $handle
}

# ------------------------------------------------------------------------------
# Clock buffers and slow nets
# ------------------------------------------------------------------------------
# Run 23's routed tree read up to 168 ps of slew at clock pins at the slow
# corner (117 of 9,175 pins over 150 ps; the tree stage had guarded 140 ps on
# placement estimates). Before each round's repair, the driver of each clock
# net with a pin over clock_slew_limit at the slow corner (on the extraction)
# is sized up one step, in up to two passes (a trial session on run 23's ECO
# result sized 77 buffers, and none in its second pass). Sized in the first
# round only, that round routed to 151.7 ps on seven pins of one net (the
# first start of run 24, runs/compact.rst, section 5).
set clock_slew_limit 0.145
set clock_buffer_steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc size_slow_clock_drivers {} {
    global clock_slew_limit clock_buffer_steps reports
    set block [ord::get_db_block]
    set handle [open $reports/5_4_fix_clock_slew_$::fix_session_round.txt w]
    for {set pass 1} {$pass <= 2} {incr pass} {
        set sized 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver ""
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    continue
                }
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$driver eq "" || $worst <= $clock_slew_limit} continue
            set step [lsearch $clock_buffer_steps [[$driver getMaster] getName]]
            if {$step < 0 || $step == [llength $clock_buffer_steps] - 1} {
                puts $handle [format "pass %d: %s %.3f ns, driver %s not sized" $pass [$net getName] $worst \
                    [[$driver getMaster] getName]]
                continue
            }
            set master [lindex $clock_buffer_steps [expr {$step + 1}]]
            puts $handle [format "pass %d: %s %.3f ns: %s %s -> %s" $pass [$net getName] $worst [$driver getName] \
                [[$driver getMaster] getName] $master]
            $driver swapMaster [[ord::get_db] findMaster $master]
            incr sized
        }
        puts "clock slew pass $pass: $sized clock buffers sized up"
        if {$sized == 0} break
    }
    close $handle
}

# Sign-off read two pins of one net over their slew limit at the slow corner
# on run 23 (2.533 ns against 2.507 ns), off every path that the repair
# looks at. A net whose driver reads over fix_net_slew at the slow corner
# gets a buffer beside the driver that takes all of its loads, as a long wire
# does.
set fix_net_slew 1.5

proc buffer_slow_nets {} {
    global fix_net_slew long_wire_strong long_wire_buffer fix_session_round
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew <= $fix_net_slew} continue
            set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {![llength $loads]} continue
            lassign [$inst getLocation] x1 y1
            set x2 $x1
            set y2 $y1
            foreach load $loads {
                lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
                set x1 [expr {min($x1, $x)}]
                set y1 [expr {min($y1, $y)}]
                set x2 [expr {max($x2, $x)}]
                set y2 [expr {max($y2, $y)}]
            }
            set length [expr {double($x2 - $x1 + $y2 - $y1) / $micron}]
            set box [$inst getBBox]
            incr count
            set cell [lindex $long_wire_buffer [expr {$length > $long_wire_strong}]]
            insert_buffer -buffer_cell $cell -load_pins $loads \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \
                -buffer_name slownet${fix_session_round}_buf_$count -net_name slownet${fix_session_round}_net_$count
            puts [format "slow net %d: %s slew %.3f ns, %d loads over %.0f um: %s beside the driver" \
                $fix_session_round [$net getName] $slew [llength $loads] $length $cell]
        }
    }
    puts "slow nets round $fix_session_round: $count nets buffered"
}

# The decision loop is repaired to its own check's bound (loop_margin.tcl).
source [file join $compact_dir loop_margin.tcl]

# Hold is repaired to fix_hold_margin in every round, not only where it is
# negative as in 1.x's rounds. The margin is over the goal because the
# routed round reads less than its repair's estimates: the what-if wi23,
# which repaired to 0.04 ns, read +0.038 ns at the fast corner once routed
# and extracted (runs/compact.rst, section 4.1).
set fix_hold_margin 0.06

# The first round's moves of port registers, and every round's sizing of
# clock buffers, are made as soon as the round has recorded the cells (1.x's
# round clears the route guides next), before any repair command of the
# session: an edit made between two of them would leave the estimates
# inconsistent (EST-0104).
# The edited nets keep their extraction, or have none, until the round's own
# extraction: est::estimate_parasitic_net, which would estimate them from the
# placement, crashed in a trial session (signal 11), so the first round's
# repair reads them so, and the rounds after it read them extracted.
set port_touched_nets {}
rename grt::clear_route_guides compact_clear_route_guides
proc grt::clear_route_guides {args} {
    compact_clear_route_guides {*}$args
    if {$::fix_session_round == 1} {
        move_chain_heads
        set ::port_register_cache ""
        branch_late_port_registers
        set ::port_register_cache ""
        puts "port registers: [llength [lsort -unique $::port_touched_nets]] nets reconnected"
    }
    size_slow_clock_drivers
}

rename repair_timing compact_repair_timing
proc repair_timing {args} {
    if {"-setup" ni $args} {
        return [uplevel 1 [list compact_repair_timing {*}$args]]
    }
    buffer_slow_nets
    lappend args -skip_buffering
    with_loop_margin {
        skew_capture_registers
        buffer_long_wires
        uplevel 1 [list compact_repair_timing {*}$args]
    }
    compact_repair_timing -hold -hold_margin $::fix_hold_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -allow_setup_violations
}

source [file join $release_dir eco_fix.tcl]

# What the round met, for the stage's rounds.
lassign [goals] met line
set handle [open $reports/5_4_fix_goals_$fix_session_round.txt w]
puts $handle "[expr {$met ? {goals met} : {goals missed}}]: $line"
close $handle
puts "round $fix_session_round: [expr {$met ? {goals met} : {goals missed}}]: $line"
