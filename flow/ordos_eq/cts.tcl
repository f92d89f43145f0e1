# ==============================================================================
# cts.tcl
# Clock trees and timing repair on propagated clocks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl

open_stage 3_place
set_dont_use $dont_use
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would balance each SRAM clock with the registers and then
# the SRAM's hold time of about 1 ns at its inputs fails everywhere. The SRAM
# clock pins are taken off their nets here and joined to an earlier point of
# the same tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
repair_clock_inverters

clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers     $cts_buffer_distance \
    -buf_list                     $cts_buffers \
    -root_buf                     $cts_root_buffer \
    -sink_clustering_buffer       $cts_sink_buffer \
    -dont_use_dummy_load \
    -repair_clock_nets

# The tree builder can leave an upper branch driving more next-level buffers
# than the kit's fanout limit of 8 (run 11: two buffers of u_dfe.product_clk
# drove 16). Such a net's loads are split by position into groups of at most
# the limit, each behind a buffer of the driver's own cell at its centroid.
proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    return $nets
}

proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach net [clock_nets] {
        set loads [clock_net_loads $net]
        set count [llength $loads]
        if {$count <= $limit} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            error "clock net [$net getName] has $count loads and no tree buffer drives it"
        }
        set groups [expr {($count + $limit - 1) / $limit}]
        if {$groups > $limit} {
            error "clock net [$net getName] has $count loads, more than two levels of $limit"
        }
        # Order the loads along the longer side of their bounding box.
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            lappend points [list $x $y $iterm]
        }
        set xs [lmap p $points {lindex $p 0}]
        set ys [lmap p $points {lindex $p 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set points [lsort -real -index $axis $points]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set g 0} {$g < $groups} {incr g} {
            set chunk [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            set pins {}
            set sx 0.0
            set sy 0.0
            foreach p $chunk {
                lassign $p x y iterm
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set cx [expr {$sx / [llength $chunk] / $dbu}]
            set cy [expr {$sy / [llength $chunk] / $dbu}]
            set name "clksplit_${split}_[$driver getName]"
            insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] \
                -load_pins $pins -location [list $cx $cy] -buffer_name $name -net_name "clknet_split_${split}"
            incr split
        }
        puts [format "clock net %s: %d loads split into %d groups" [$net getName] $count $groups]
    }
    foreach net [$block getNets] {
        if {[string match "clknet_split_*" [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    return $split
}

# Stops the stage on any clock net over the limit.
proc check_clock_fanout {limit} {
    set over {}
    foreach net [clock_nets] {
        set count [llength [clock_net_loads $net]]
        if {$count > $limit} {
            lappend over "[$net getName] ($count)"
        }
    }
    if {[llength $over]} {
        error "clock nets over the fanout limit of $limit: [join $over {, }]"
    }
    puts "clock fanout: every clock net drives at most $limit loads"
}

puts "clock fanout split buffers: [split_clock_fanout $cts_cluster_size]"
check_clock_fanout $cts_cluster_size
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM clock pin joins the tree buffer of its own clock that is nearest
# to the pin among those clocked between sram_clock_lead and twice that ahead
# of the SRAM's read data registers.
proc slow_arrival {pin} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrival {
        return [dict get $corners slow]
    }
    return ""
}

proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match {*buf*} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend found $inst
        lappend found {*}[tree_buffers [$output getNet]]
    }
    return $found
}

# Arrivals are read from the timing graph, which must be up to date.
report_worst_slack -max

proc read_register_clocks {unit} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet "$unit.*rdata*"]] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

foreach entry $sram_clocks {
    lassign $entry iterm root_net
    set inst [$iterm getInst]
    set unit [lindex [split [$inst getName] .] 0]
    set register_arrival ""
    foreach pin [read_register_clocks $unit] {
        set arrival [slow_arrival $pin]
        if {$register_arrival eq "" || $arrival < $register_arrival} {
            set register_arrival $arrival
        }
    }
    if {$register_arrival eq ""} {
        error "no read data registers found for [$inst getName]"
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance ""
    foreach buffer [tree_buffers $root_net] {
        set net [[$buffer findITerm X] getNet]
        if {[llength [$net getITerms]] > $cts_cluster_size} continue
        set arrival [slow_arrival [get_pins [$buffer getName]/X]]
        set lead [expr {($register_arrival - $arrival) * 1e9}]
        if {$lead < $sram_clock_lead || $lead > 2 * $sram_clock_lead} continue
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no tree buffer of [$root_net getName] suits [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect [[$best findITerm X] getNet]
    puts [format "%-14s %-6s on %-40s %7.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------
# The tree builder leaves some register and macro clock pins at the far end of
# a long wire: in run 13, a buffer of a sequencer clock gate drove a register
# 766 um away, and the pin read 172.72 ps at the typical corner at sign-off
# against the limit of 150. Every net that reaches a register's or a macro's
# clock pin is read after the tree is built; the pins whose slew, placement
# estimate at the worst corner, is over clock_slew_threshold move behind one
# buffer at their centroid, so that the long wire ends on a buffer input. The
# estimate reads about 15% above the routed slew at typical on that net.
proc clock_load_slew {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { return 0.0 }
    return [get_property $pin slew_max]
}

# Nets that reach a register's or a macro's clock pin, the tree's and the
# clock gates' own nets alike.
proc clock_sink_nets {} {
    set nets {}
    foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */A_CLK] \
                        [get_pins -quiet -hierarchical */B_CLK]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
    }
    return [dict values $nets]
}

proc repair_clock_slew {threshold buffer_cell {passes 3}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set inserted 0
        foreach net [clock_sink_nets] {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} continue
            set loads {}
            set worst 0.0
            foreach iterm [clock_net_loads $net] {
                set slew [clock_load_slew $iterm]
                lappend loads [list $slew $iterm]
                # Only register and macro clock pins are held to the limit.
                if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} continue
                if {$slew > $worst} { set worst $slew }
            }
            if {$worst <= $threshold} continue
            # The register and macro pins over the threshold move behind one
            # buffer at their centroid; the long wire then ends on its input.
            set pins {}
            set sx 0.0
            set sy 0.0
            set cell $buffer_cell
            foreach entry $loads {
                lassign $entry slew iterm
                if {$slew <= $threshold} continue
                if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} continue
                lassign [$iterm getAvgXY] ok x y
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[[[$iterm getInst] getMaster] isBlock]} { set cell sg13g2_buf_16 }
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set n [llength $pins]
            set cx [expr {$sx / $n / $dbu}]
            set cy [expr {$sy / $n / $dbu}]
            lassign [$driver getAvgXY] ok dx dy
            set far_distance [expr {abs($cx * $dbu - $dx) + abs($cy * $dbu - $dy)}]
            set name "clkslew_${pass}_${inserted}"
            set result [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
                -location [list $cx $cy] -buffer_name $name -net_name "clknet_slew_${pass}_${inserted}"]
            set buffer [sta::sta_to_db_inst $result]
            if {$buffer eq "NULL"} {
                error "clock slew buffer $name was not inserted on [$net getName]"
            }
            [[$buffer findITerm X] getNet] setSigType CLOCK
            [[$buffer findITerm A] getNet] setSigType CLOCK
            puts [format "clock slew: net %s worst %.3f ns, %d pins %.0f um from the driver, buffer at (%.0f, %.0f)" \
                [$net getName] $worst $n [expr {double($far_distance) / $dbu}] $cx $cy]
            incr inserted
        }
        incr total $inserted
        if {$inserted == 0} break
    }
    return $total
}

# Sign-off's limit is 150 ps at the typical corner; the threshold is read at
# the worst corner on placement estimates.
set clock_slew_threshold 0.14
puts "clock slew buffers: [repair_clock_slew $clock_slew_threshold $cts_sink_buffer 8]"
detailed_placement
estimate_parasitics -placement
proc report_clock_pin_slews {count} {
    set rows {}
    foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */A_CLK] \
                        [get_pins -quiet -hierarchical */B_CLK]] {
        lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    puts "worst clock pin slews (placement estimate, worst corner), of [llength $rows] pins:"
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
        puts [format "  %6.3f ns  %s" {*}$row]
    }
}
report_clock_pin_slews 5

save_stage 4_1_cts

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_cts_before_repair

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup is repaired to 0.1 ns past zero: routed wires cost the paths that
# just meet here, and the post-route repair has less room to fix them.
repair_timing -setup -skip_last_gasp -match_cell_footprint -setup_margin 0.1
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
detailed_placement

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -allow_setup_violations
detailed_placement

# ------------------------------------------------------------------------------
# Clock reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set clock_report $reports/4_cts.clocks.txt
tee -file $clock_report -quiet {report_clock_skew -setup}
tee -file $clock_report -append -quiet {report_clock_skew -hold}
tee -file $clock_report -append -quiet {report_clock_latency}

# Every SRAM must be clocked no later than the registers that capture its
# read data, or its clock-to-output eats into the read path.
set block [ord::get_db_block]
set lines [format "%-14s %-6s %-8s %9s %9s %9s\n" macro pin corner sram_ns reg_min_ns reg_max_ns]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    foreach clock_pin {A_CLK B_CLK} {
        if {[$inst findITerm $clock_pin] eq "NULL"} continue
        set sram [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/$clock_pin] vertices] 0] rise]
        dict for {corner time} [dict get $sram clk] {
            set arrivals {}
            foreach pin [read_register_clocks $unit] {
                set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
                lappend arrivals [dict get $arrival clk $corner]
            }
            if {![llength $arrivals]} {
                error "no read data registers found for [$inst getName]"
            }
            append lines [format "%-14s %-6s %-8s %9.3f %9.3f %9.3f\n" [$inst getName] $clock_pin $corner \
                [expr {$time * 1e9}] [expr {[tcl::mathfunc::min {*}$arrivals] * 1e9}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e9}]]
        }
    }
}
puts -nonewline $lines
set handle [open $clock_report a]
puts -nonewline $handle "\n$lines"
close $handle

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_placement
check_clock_fanout $cts_cluster_size
global_connect
check_supplies
check_constraints
report_stage 4_cts
report_corners 4_cts

save_stage 4_cts
