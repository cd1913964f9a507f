# ==============================================================================
# cts.tcl      macro clocks, timing repair and port skew at the tree
# ==============================================================================

# Sourced before the tree is built and again after it, in one session.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_procs.tcl]

# ------------------------------------------------------------------------------
# Before the tree: branch gates to the clock entry, macros off the clock
# ------------------------------------------------------------------------------

# Clock net that an instance's clock input is on, and the cell driving it
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
    return ""
}

# The branch gates (one per bank and one for the north logic) are found by
# name and placed side by side beside the clock entry, so that the ungated
# trunk above them stays short, and each branch then runs to its logic as a
# subtree of its own.
proc place_branch_gates {block dbu} {
    set gates [find_branch_gates $block]
    set pin    [[$block findBTerm clk] getBBox]
    set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set core   [$block getCoreArea]
    set height [[[lindex $gates 0] getMaster] getHeight]
    set width  0
    foreach gate $gates {
        incr width [expr {[[$gate getMaster] getWidth] + round(0.54 * $dbu)}]
    }
    # Two rows below the core's north edge, centred under the pin
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$core yMax] - 3 * $height}]
    foreach gate $gates {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "Clock tree: branch gate %s at %.2f %.2f" [$gate getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr x [expr {[[$gate getMaster] getWidth] + round(0.54 * $dbu)}]
    }
    return $gates
}

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Each macro's clock comes from a clock gate of its
# own, so the gate's clock input is opened here and joined to the register
# tree afterwards, with the gate beside the macro's clock pin, on a tap of
# the branch that the gate hung on.
if {![info exists ::macro_clock_pins]} {
    set ::macro_clock_pins {}
    set ::macro_gate_branch {}
    set ::branch_gates [place_branch_gates $block $dbu]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set gate ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq ""} {
            error "Clock tree: macro [$inst getName] has no clock gate of its own"
        }
        set branch [clock_driver [$gate findITerm CLK]]
        if {$branch eq "" || [lsearch -exact $::branch_gates $branch] < 0} {
            error "Clock tree: macro gate [$gate getName] is not below a branch gate"
        }
        dict set ::macro_gate_branch [$gate getName] [$branch getName]
        lappend ::macro_clock_pins $iterm
        [$gate findITerm CLK] disconnect
    }
    detailed_placement
    puts "Clock tree: [llength $::macro_clock_pins] macro clock gates opened, [llength $::branch_gates] branch gates placed"
    return
}

# ------------------------------------------------------------------------------
# Tree taps by arrival
# ------------------------------------------------------------------------------


# Nets of the tree below the root through buffers and inverters only, so
# that none lies behind a clock gate
proc ungated_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_clock_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}


# Arrival and place of a net, taken at its first input pin
proc net_tap {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set arrival [pin_arrival $iterm]
            if {$arrival ne ""} {
                lassign [$iterm getAvgXY] found x y
                return [list $arrival $x $y]
            }
        }
    }
    return ""
}

# The tree net whose arrival plus a delay comes nearest the target, with
# each micron of distance counted as half a picosecond
proc nearest_tap {taps x y target delay exclude} {
    set best ""
    set best_cost 0
    dict for {net tap} $taps {
        if {$net eq $exclude} {
            continue
        }
        lassign $tap arrival tap_x tap_y
        set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $::cts_dbu}]
        set cost [expr {abs($arrival + $delay - $target) + 0.5 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}


# Net at the top of the subtree that a clock net lies in: the port's net or
# the output net of the clock gate above it
proc subtree_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_clock_cell $driver]} {
            return $net
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return $net
}

# Taps of one subtree: its buffered nets with their arrival and place. The
# root net itself is no tap: a gate hung on the port's net loads the port's
# driver, which one run showed at 382 ps of slew, and a branch gate's output
# is a single clock gate's drive.
proc subtree_taps {root} {
    set taps {}
    foreach net [ungated_nets $root] {
        if {$net eq $root} {
            continue
        }
        set tap [net_tap $net]
        if {$tap ne ""} {
            dict set taps $net $tap
        }
    }
    return $taps
}

set ::cts_dbu $dbu
estimate_parasitics -placement
set root [[$block findBTerm clk] getNet]
set taps [subtree_taps $root]
set branch_taps {}
foreach gate $::branch_gates {
    set branch_root [[$gate findITerm GCLK] getNet]
    dict set branch_taps [$gate getName] [subtree_taps $branch_root]
    set taps [dict merge $taps [dict get $branch_taps [$gate getName]]]
}
set mean [mean_register_arrival]

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

# Each macro's clock gate is placed beside its clock pin, on the tree net
# that brings the pin closest to 50 ps ahead of the mean register arrival.
# That splits the margin between the match read, which the macro launches,
# and the write data and address, which it captures. Hung straight onto leaf
# nets, four macros on one small buffer saw 500 ps of slew.
set macro_target    [expr {$mean - 50.0}]
set macro_buffers   {}
set ::macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach iterm $::macro_clock_pins {
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            set gate [$driver getInst]
        }
    }
    # The gate alone drives the macro's clock pin, so it takes the size of the
    # buffer that the pin needs. An ICGx1 there took 228 ps and drew hold
    # buffers onto the write data.
    $gate swapMaster $::macro_gate_master
    set gate_master [$gate getMaster]

    # Into the channel, off the pin edge by the halo and a little more
    set offset [expr {round(4.0 * $dbu)}]
    if {[$macro getOrient] in {MY R180}} {
        set x [expr {$pin_x + $offset}]
    } else {
        set x [expr {$pin_x - $offset - [$gate_master getWidth]}]
    }
    [$iterm getNet] setSigType CLOCK
    $gate setLocation $x [expr {$pin_y - [$gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend macro_buffers $gate $iterm
}
global_connect
detailed_placement

# The delay from the tap to the macro pin is guessed first, then measured
# after each choice of taps, which settles in three passes.
set delays {}
foreach {buffer iterm} $macro_buffers {
    dict set delays $buffer 30.0
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach {buffer iterm} $macro_buffers {
        set input [$buffer findITerm CLK]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set candidates [dict get $branch_taps [dict get $::macro_gate_branch [$buffer getName]]]
        set feed [nearest_tap $candidates $pin_x $pin_y $macro_target [dict get $delays $buffer] ""]
        if {[$input getNet] ne $feed} {
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $feed
        }
    }
    estimate_parasitics -placement
    foreach {buffer iterm} $macro_buffers {
        set input [$buffer findITerm CLK]
        dict set delays $buffer [expr {[pin_arrival $iterm] - [lindex [dict get $taps [$input getNet]] 0]}]
    }
}

# ------------------------------------------------------------------------------
# Port registers onto the mean arrival
# ------------------------------------------------------------------------------

# The port budgets count from the mean register arrival, so the port
# registers are kept within 30 ps of it. A group behind a clock gate is moved
# by tapping the gate elsewhere, a register on an ungated leaf by tapping the
# register itself. Only leaf nets, which drive registers or clock gates, are
# taken, and a move that leaves its group further from the mean is undone.

# Nets that drive a register
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}

# Leaf taps of the subtree that a clock pin lies in, so that a move never
# takes a group out from under its branch gate
proc leaf_taps_of {net taps} {
    set leaves {}
    foreach candidate [ungated_nets [subtree_root $net]] {
        if {[dict exists $taps $candidate] && [drives_registers $candidate]} {
            dict set leaves $candidate [dict get $taps $candidate]
        }
    }
    return $leaves
}

set mean    [mean_register_arrival]
set before  [group_offsets $mean]
set undo    {}
dict for {iterm offset} $before {
    # Groups over 10 ps off are moved: routing and repair moved the port
    # registers by another 10 ps in one run, against the limit of 30.
    if {abs($offset) < 10.0 || ![dict exists $taps [$iterm getNet]]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set target [expr {[pin_arrival $iterm] - $offset}]
    set feed   [nearest_tap [leaf_taps_of [$iterm getNet] $taps] $x $y $target 0.0 [$iterm getNet]]
    if {$feed eq ""} {
        continue
    }
    dict set undo $iterm [$iterm getNet]
    $iterm disconnect
    $iterm connect $feed
}
estimate_parasitics -placement
set after [group_offsets [mean_register_arrival]]
dict for {iterm net} $undo {
    set old [dict get $before $iterm]
    set new [dict get $after $iterm]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {abs($new) >= abs($old) || abs($new) > 15.0} {
        $iterm disconnect
        $iterm connect $net
        puts [format "Clock tree: %s %.1f ps from the mean, kept, since a new tap gave %.1f ps" $name $old $new]
    } else {
        puts [format "Clock tree: %s %.1f ps from the mean, %.1f ps on %s" $name $old $new [[$iterm getNet] getName]]
    }
}
estimate_parasitics -placement

# Port registers near the clock entry can be early on every tap within reach,
# 43 ps in one run. Such a group gets clock buffers in front of its clock pin,
# one at a time, while it is more than 15 ps early. One buffer adds about
# 30 ps, so that leaves it within 15 ps.
set delay_cell [get_lib_cells */BUFx2_ASAP7_75t_R]
set delays     [group_offsets [mean_register_arrival]]
dict for {iterm offset} $delays {
    set added 0
    while {$offset < -15.0 && $added < 4} {
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $delay_cell -load_pins [sta::db_to_sta_pin $iterm] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_delay -net_name port_delay
        [$iterm getNet] setSigType CLOCK
        estimate_parasitics -placement
        set offset [dict get [group_offsets [mean_register_arrival]] $iterm]
        incr added
    }
    if {$added > 0} {
        puts [format "Clock tree: %s %.1f ps from the mean, %.1f ps behind %d buffers" \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [dict get $delays $iterm] $offset $added]
    }
}

# ------------------------------------------------------------------------------
# Test enables after the moves
# ------------------------------------------------------------------------------

# The macro gates have moved beside their macros, away from the scan_en leaf
# that they joined at stitching, and one run showed 0.4 ns of slew on clock
# gates' test enables against a limit of 0.32. Case analysis holds scan_en
# constant, so no repair sees the net: it is lifted for this one repair, and
# the SDC sourced below sets it again.
set scan_leaves [get_cells -quiet scan_en_leaf_buffer_*]
foreach leaf $scan_leaves {
    [sta::sta_to_db_inst $leaf] setDoNotTouch 0
}
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
foreach leaf [get_cells -quiet scan_en_leaf_buffer_*] {
    [sta::sta_to_db_inst $leaf] setDoNotTouch 1
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
source $::env(LPM_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair and legal placement
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Port registers against the mean arrival
# ------------------------------------------------------------------------------

set mean  [mean_register_arrival]
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [port_registers] -filter "is_register_clock==1"] {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
    }
}
foreach iterm $::macro_clock_pins {
    puts [format "Clock tree: %s %.1f ps from the mean" [[$iterm getInst] getName] \
        [expr {[pin_arrival $iterm] - $mean}]]
}
puts [format "Clock tree: mean register arrival %.1f ps, port registers at most %.1f ps off (%s)" \
    $mean $worst $worst_pin]
if {abs($worst) > 30.0} {
    utl::warn FLW 931 [format "Clock tree: port register %s is %.1f ps from the mean arrival" $worst_pin $worst]
}
