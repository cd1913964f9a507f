# ==============================================================================
# power_classes.tcl      cell power of the power windows by class
# ==============================================================================

# Environment: PLATFORM_DIR, LAYOUT_DEF, LAYOUT_SPEF, SDC_FILE, SUSTAIN_VCD,
# IDLE_VCD, PART_MACROS. Prints CLASS, WINDOW, RESIDUAL, GATE, TREE and
# UNGATED lines and ends with "power_classes: PASS" or "power_classes: FAIL".

foreach name {PLATFORM_DIR LAYOUT_DEF LAYOUT_SPEF SDC_FILE SUSTAIN_VCD IDLE_VCD} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "power_classes: FAIL $name not set or not found"
        exit 1
    }
}
if {![info exists ::env(PART_MACROS)] || ![llength $::env(PART_MACROS)]} {
    puts "power_classes: FAIL PART_MACROS not set"
    exit 1
}
set platform $::env(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------

foreach lef [concat [glob $platform/lef/asap7_tech_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] \
                 [lmap macro $::env(PART_MACROS) {format %s/lef/%s.lef $platform $macro}]] {
    read_lef $lef
}
foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(PART_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(LAYOUT_SPEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock network from the ports
# ------------------------------------------------------------------------------

proc is_clock_cell {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    expr {$inputs == 1 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Walk each clock from its port. Every cell reached gets its class and domain,
# and each gate the number of tree cells above it.
set class_of {}
set gate_level {}
set domain_of {}
foreach domain {clk mgmt_clk} {
    set bterm [$block findBTerm $domain]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "power_classes: FAIL no clock port $domain"
        exit 1
    }
    set pending [list [list [$bterm getNet] 0 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gated level
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [$inst getMaster]
            if {[dict exists $class_of $name] || [$master isBlock]} {
                continue
            }
            if {[is_clock_gate $inst]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                dict set class_of $name gate
                dict set gate_level $name $level
                dict set domain_of $name $domain
                set out [output_net $inst]
                if {$out ne ""} {
                    lappend pending [list $out 1 0]
                }
            } elseif {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    dict set class_of $name [expr {$gated ? "flop_gated" : "flop_ungated"}]
                    dict set domain_of $name $domain
                }
            } elseif {[is_clock_cell $inst]} {
                dict set class_of $name [expr {$gated ? "tree_gated" : "tree_ungated"}]
                dict set domain_of $name $domain
                set out [output_net $inst]
                if {$out ne ""} {
                    lappend pending [list $out $gated [expr {$level + 1}]]
                }
            }
        }
    }
}

# A gate drives a macro clock pin or registers
proc gate_load {inst} {
    set net [output_net $inst]
    if {$net eq ""} {
        return registers
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return macro
        }
    }
    return registers
}

# Flops with a clock pin that the walk never reached would be timed as other
# logic, so they stop the script.
set unreached 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![is_clock_gate $inst] && ![dict exists $class_of [$inst getName]]} {
        puts "power_classes: flop [$inst getName] not reached from a clock port"
        incr unreached
    }
}
if {$unreached} {
    puts "power_classes: FAIL $unreached flops off the clock network"
    exit 1
}

# ------------------------------------------------------------------------------
# Power of each window by class
# ------------------------------------------------------------------------------

set classes {tree_ungated tree_gated gate_registers gate_macro flop_gated flop_ungated other}
set scene [sta::cmd_scene]

# Cell total of the report, in watts. The report is kept beside the VCD.
proc window_total {window} {
    set file [file rootname $::env([string toupper $window]_VCD)].classes.rpt
    report_power -digits 6 > $file
    set handle [open $file]
    set report [read $handle]
    close $handle
    foreach group {Macro Total} {
        if {![regexp -line "^\\s*$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> power($group)]} {
            puts "power_classes: FAIL no $group row in the power report of the $window window"
            exit 1
        }
    }
    expr {$power(Total) - $power(Macro)}
}

set windows {sustain idle}
set instance_power {}
foreach window $windows {
    set variable [string toupper $window]_VCD
    read_vcd -scope lpm_activity_window/bench/dut $::env($variable)
    set total($window) [window_total $window]
    foreach class $classes {
        set dynamic($window,$class) 0.0
        set leakage($window,$class) 0.0
        set count($class) 0
    }
    foreach inst [get_cells *] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock]} {
            continue
        }
        set name [$db_inst getName]
        set class [expr {[dict exists $class_of $name] ? [dict get $class_of $name] : "other"}]
        if {$class eq "gate"} {
            set class gate_[gate_load $db_inst]
        }
        lassign [sta::instance_power $inst $scene] internal switching leak all
        set dynamic($window,$class) [expr {$dynamic($window,$class) + $internal + $switching}]
        set leakage($window,$class) [expr {$leakage($window,$class) + $leak}]
        incr count($class)
        dict set instance_power $window $name [expr {$internal + $switching}]
    }
}

# ------------------------------------------------------------------------------
# Class table
# ------------------------------------------------------------------------------

foreach window $windows {
    set leak_sum($window) 0.0
    set sum($window) 0.0
    foreach class $classes {
        set leak_sum($window) [expr {$leak_sum($window) + $leakage($window,$class)}]
        set sum($window) [expr {$sum($window) + $dynamic($window,$class) + $leakage($window,$class)}]
    }
}
puts [format "%-8s %-15s %6s %11s %7s %11s %7s %8s" CLASS name cells sustain_mw share idle_mw share ratio_pt]
foreach class $classes {
    puts [format "%-8s %-15s %6d %11.4f %6.1f%% %11.4f %6.1f%% %8.2f" CLASS $class $count($class) \
        [expr {1e3 * $dynamic(sustain,$class)}] [expr {100 * $dynamic(sustain,$class) / $total(sustain)}] \
        [expr {1e3 * $dynamic(idle,$class)}] [expr {100 * $dynamic(idle,$class) / $total(idle)}] \
        [expr {100 * $dynamic(idle,$class) / $total(sustain)}]]
}
puts [format "%-8s %-15s %6s %11.4f %6.1f%% %11.4f %6.1f%% %8.2f" CLASS leakage "" \
    [expr {1e3 * $leak_sum(sustain)}] [expr {100 * $leak_sum(sustain) / $total(sustain)}] \
    [expr {1e3 * $leak_sum(idle)}] [expr {100 * $leak_sum(idle) / $total(idle)}] \
    [expr {100 * $leak_sum(idle) / $total(sustain)}]]
puts [format "%-8s %-15s %6s %11.4f %7s %11.4f %7s %8.2f" WINDOW cell_total "" \
    [expr {1e3 * $total(sustain)}] "" [expr {1e3 * $total(idle)}] "" [expr {100 * $total(idle) / $total(sustain)}]]
puts [format "%-8s %-15s %6s %11.6f %7s %11.6f" RESIDUAL report_minus_sum "" \
    [expr {1e3 * ($total(sustain) - $sum(sustain))}] "" [expr {1e3 * ($total(idle) - $sum(idle))}]]

# ------------------------------------------------------------------------------
# Gates and the tree above them
# ------------------------------------------------------------------------------

# A cell counts as switching at idle above 0.1 uW.
set active 1e-7
set levels {}
dict for {name level} $gate_level {
    set inst [$block findInst $name]
    dict lappend levels "[dict get $domain_of $name] [gate_load $inst] $level" $name
}
foreach key [lsort [dict keys $levels]] {
    set open 0
    foreach name [dict get $levels $key] {
        set net [output_net [$block findInst $name]]
        set driven 0.0
        foreach iterm [$net getITerms] {
            set load [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && [dict exists $instance_power idle $load]} {
                set driven [expr {$driven + [dict get $instance_power idle $load]}]
            }
        }
        if {$driven > $active} {
            incr open
        }
    }
    puts [format "GATE %-8s %-9s level %d  gates %3d  open at idle %3d" {*}$key [llength [dict get $levels $key]] $open]
}

set tree {}
dict for {name class} $class_of {
    if {$class ni {tree_ungated tree_gated}} {
        continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    set key "[dict get $domain_of $name] $class $master"
    if {![dict exists $tree $key]} {
        dict set tree $key {0 0 0.0}
    }
    lassign [dict get $tree $key] cells switching power
    incr cells
    set idle_power [dict get $instance_power idle $name]
    if {$idle_power > $active} {
        incr switching
    }
    dict set tree $key [list $cells $switching [expr {$power + $idle_power}]]
}
foreach key [lsort [dict keys $tree]] {
    lassign [dict get $tree $key] cells switching power
    puts [format "TREE %-8s %-13s %-22s cells %4d  switching at idle %4d  idle_mw %.4f" {*}$key \
        $cells $switching [expr {1e3 * $power}]]
}

# ------------------------------------------------------------------------------
# Ungated register groups
# ------------------------------------------------------------------------------

set groups {}
dict for {name class} $class_of {
    if {$class ne "flop_ungated"} {
        continue
    }
    regsub {\$_.*$} $name "" register
    regsub {(\\?\[[0-9]+\\?\])+$} $register "" register
    set key "[dict get $domain_of $name] $register"
    if {![dict exists $groups $key]} {
        dict set groups $key {0 0.0}
    }
    lassign [dict get $groups $key] flops power
    dict set groups $key [list [incr flops] [expr {$power + [dict get $instance_power idle $name]}]]
}
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] flops power
    puts [format "UNGATED %-8s %-60s flops %4d  idle_mw %.4f" {*}$key $flops [expr {1e3 * $power}]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# The classes must account for the report's cell total in both windows, to
# within 0.0002 mW. The bound is absolute so that it does not shrink with the
# idle total, which can be a few percent of the sustained one.
set tolerance 2e-7
foreach window $windows {
    if {abs($total($window) - $sum($window)) > $tolerance} {
        puts [format "power_classes: FAIL classes of the %s window sum to %.6f mW against %.6f mW" \
            $window [expr {1e3 * $sum($window)}] [expr {1e3 * $total($window)}]]
        exit 1
    }
}
puts "power_classes: PASS"
