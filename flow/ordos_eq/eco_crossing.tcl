# ==============================================================================
# eco_crossing.tcl
# Crossing words held while their domain is in reset
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/common.tcl

# A released final database is the start. Its build folder is read only.
set base $::env(ECO_BASE)
set ::clock_tree_built 1
read_db $base/6_final.odb
read_corners
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
set_dont_use $dont_use

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Each crossing's data register is loaded through one clock gate, whose enable
# is the load of the sending side. The patched RTL loads it only while the
# sending domain is out of reset, so an AND of the enable and that domain's
# synchronized reset goes in front of the gate. The reset is taken from the
# request flop of the same crossing, whose reset pin it drives.
set and_cell   sg13g2_and2_1
set max_fanout 8
# The layout keeps the netlist's escaped brackets in its names.
set crossings {
    bundle {{u_ring_regs.bundle_data\[0\]$_DFF_P_}     {u_ring_regs.bundle_req$_DFF_PN0_}}
    status {{u_status_sender.status_data\[0\]$_DFF_P_} {u_status_sender.status_req$_DFF_PN0_}}
}

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------
proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] ([master_of $inst]) has no net on pin $pin"
    }
    return [$iterm getNet]
}

proc center_of {inst} {
    global micron
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cell_signature {inst} {
    set signature [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend signature [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return $signature
}

# The clock gate in front of a register, through the tree's buffers.
proc clock_gate_of {register} {
    set net [pin_net $register CLK]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "no clock gate in front of [$register getName]"
        }
        set inst [$driver getInst]
        if {[string match *slgcp* [master_of $inst]]} {
            return $inst
        }
        if {![string match sg13g2_buf_* [master_of $inst]]} {
            error "[$register getName]'s clock passes [$inst getName] ([master_of $inst])"
        }
        set net [pin_net $inst A]
    }
}

# The net behind a chain of buffers.
proc unbuffered {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [master_of [$driver getInst]]]} {
            return $net
        }
        set net [pin_net [$driver getInst] A]
    }
}

# Every net of the buffered tree below a net.
proc tree_nets {root} {
    set nets [list $root]
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [master_of $inst]]} {
            foreach iterm_out [$inst getITerms] {
                if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
                    lappend nets {*}[tree_nets [$iterm_out getNet]]
                }
            }
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_signature $inst]
}

# ------------------------------------------------------------------------------
# Gated enables
# ------------------------------------------------------------------------------
# The reset branch is the net of the crossing's reset tree nearest the gate
# that still has room under the kit's fanout limit.
set touched [dict create]
set added {}
foreach {label names} $crossings {
    lassign $names register_name request_name
    set gate    [clock_gate_of [find_inst $register_name]]
    set enable  [pin_net $gate GATE]
    set request [find_inst $request_name]
    set reset_root [unbuffered [pin_net $request RESET_B]]
    set place [center_of $gate]

    set reset ""
    foreach net [tree_nets $reset_root] {
        if {[sink_count $net] >= $max_fanout} continue
        set driver [driver_of $net]
        set from [expr {$driver eq "" ? $place : [center_of [$driver getInst]]}]
        set gap [distance $from $place]
        if {$reset eq "" || $gap < $reset_gap} {
            set reset $net
            set reset_gap $gap
        }
    }
    if {$reset eq ""} {
        error "no branch of [$reset_root getName] has room for another sink"
    }

    set cell [[ord::get_db] findMaster $and_cell]
    set inst [odb::dbInst_create $block $cell crossing_hold_$label]
    set held [odb::dbNet_create $block crossing_hold_${label}_enable]
    if {$inst eq "NULL" || $held eq "NULL"} {
        error "cannot create the $label gate"
    }
    lassign $place x y
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    [$gate findITerm GATE] disconnect
    [$gate findITerm GATE] connect $held
    [$inst findITerm A] connect $enable
    [$inst findITerm B] connect $reset
    [$inst findITerm X] connect $held
    lappend added $inst
    foreach net [list $enable $reset $held] {
        dict set touched [$net getName] $net
    }
    puts [format "%s: gate %s, enable %s, reset %s (%d sinks, driver %.0f um away)" \
        $label [$gate getName] [$enable getName] [$reset getName] [sink_count $reset] $reset_gap]
}
global_connect

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Every cell of the start stays where it is, and only the new gates are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [center_of $inst] x y
    puts [format "%s placed at (%.2f, %.2f)" [$inst getName] $x $y]
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    error "$moved cells of the start moved in placement"
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "crossing ECO: [llength $added] cells added, [dict size $touched] nets to route again"

dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_3_crossing_congestion.rpt
filler_placement $filler_cells
global_connect
set route_options [list -droute_end_iter 64 -output_drc $reports/5_3_crossing_drc.rpt -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas -report_file $reports/5_3_crossing_antennas.txt] && $rounds < 3} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 3
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$route_options
    incr rounds
}
if {![design_is_routed]} {
    error "the crossing ECO left nets unrouted"
}

# ------------------------------------------------------------------------------
# Database and reports
# ------------------------------------------------------------------------------
# The result takes the name of the database that the final stage reads, so
# that stage runs on it as it is.
check_placement
check_supplies
save_stage 5_4_fix

set handle [open $reports/5_3_crossing.changes.txt w]
puts $handle [format "%-8s %-50s %s" change cell master]
set counts [dict create added 0 changed 0 removed 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[master_of $inst] in $filler_cells} continue
    if {![dict exists $before $name]} {
        set change added
    } elseif {[dict get $before $name] ne [cell_signature $inst]} {
        set change changed
    } else {
        continue
    }
    dict incr counts $change
    puts $handle [format "%-8s %-50s %s" $change $name [master_of $inst]]
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL" && [lindex [dict get $before $name] 0] ni $filler_cells} {
        dict incr counts removed
        puts $handle [format "%-8s %-50s %s" removed $name [lindex [dict get $before $name] 0]]
    }
}
close $handle
puts "crossing ECO: [dict get $counts added] cells added, [dict get $counts changed] changed,\
    [dict get $counts removed] removed (fill aside)"
