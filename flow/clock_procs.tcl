# ==============================================================================
# clock_procs.tcl      clock tree queries of the tree step and the ECO
# ==============================================================================

# Branch gates, one per bank and one for the north logic, by name
proc find_branch_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *branch_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] == 0} {
        error "Clock tree: no branch gates found"
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates
}

# A cell with one input that is neither a register nor a macro: a clock
# buffer or inverter
proc is_clock_cell {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    expr {$inputs == 1 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

# Arrival of the rising edge. arrival_max takes the later of both edges, and
# the falling edge's arrival runs through the clock gates with other delays
# than the rising edge that the registers use: port registers within 10 ps of
# the mean by it were 36 ps early by the rising edge.
proc pin_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc mean_register_arrival {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -cells -clock clk -edge_triggered] -filter "is_register_clock==1"] {
        set reference [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $reference] || [string match ICG* $reference]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Registers on the key and result ports, whose budgets count from the mean
# register arrival
proc port_registers {} {
    get_cells [concat \
        [get_fanout -from [get_ports {key_*}] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports {result_* key_ready}] -startpoints_only -only_cells]]
}

proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                # A flag right below a branch gate is moved on its own, not
                # with the whole branch
                if {[lsearch -exact $::branch_gates $inst] >= 0} {
                    return ""
                }
                return $inst
            }
            if {![is_clock_cell $inst]} {
                return ""
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        }
    }
    return ""
}

# Mean offset of each port register group from the mean arrival, keyed by the
# clock input of the group's gate, or of the register on an ungated leaf
proc group_offsets {mean} {
    set groups {}
    foreach pin [get_pins -of_objects [port_registers] -filter "is_register_clock==1"] {
        set clock [sta::sta_to_db_pin $pin]
        set gate  [clock_gate_of $clock]
        set key   [expr {$gate ne "" ? [$gate findITerm CLK] : $clock}]
        dict lappend groups $key [expr {[pin_arrival $clock] - $mean}]
    }
    set offsets {}
    dict for {key values} $groups {
        dict set offsets $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $offsets
}
