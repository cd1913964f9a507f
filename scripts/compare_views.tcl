# ==============================================================================
# compare_views.tcl      port slack of the views against the flat block
# ==============================================================================

# A session in openroad (flat block) or sta (timing model) times one design
# at one corner and writes the worst setup and hold slack of every port. In
# tclsh, with COMPARE_RESULTS set, the sessions' results are compared.

set groups {
    "key inputs"       {key_valid key_addr* key_tag*}
    "key_ready"        {key_ready}
    "result outputs"   {result_*}
    "register inputs"  {reg_req reg_write reg_addr* reg_wdata*}
    "register outputs" {reg_ack reg_rdata*}
}
set corners {SS TT FF}

proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { return $group }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# One timing session
# ------------------------------------------------------------------------------

proc time_design {} {
    set platform $::env(COMPARE_PLATFORM)
    set corner   $::env(COMPARE_CORNER)
    set design   $::env(COMPARE_DESIGN)

    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach flavour {RVT LVT SLVT} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $::env(PART_MACROS) {
        read_liberty $platform/lib/NLDM/$macro.lib
    }

    if {$design eq "flat"} {
        foreach lef [concat [glob $platform/lef/asap7_tech_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] \
                         [lmap macro $::env(PART_MACROS) {format %s/lef/%s.lef $platform $macro}]] {
            read_lef $lef
        }
        read_def $::env(COMPARE_DEF)
    } else {
        read_liberty $::env(COMPARE_MODEL)
        set top $::env(COMPARE_OUT).top.v
        write_top $::env(COMPARE_NETLIST) $::env(COMPARE_TOP) $top
        read_verilog $top
        link_design $::env(COMPARE_TOP)_top
    }
    # The parasitics come ahead of the constraints, as sign-off reads them,
    # since the original constraints choose their budget reference register
    # by the arrivals when they are read. Read before the parasitics, they
    # took a register 18 ps off sign-off's on layout F22.
    if {$design eq "flat"} {
        read_spef $::env(COMPARE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(COMPARE_SDC)

    set channel [open $::env(COMPARE_OUT) w]
    foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
        if {[group_of $port] eq ""} continue
        set direction [get_property [get_ports $port] direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set worst ""
            set macro 0
            foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set ends [list [get_property $path startpoint] [get_property $path endpoint]]
                    set macro 0
                    foreach pin $ends {
                        if {[string first / [get_full_name $pin]] < 0} continue
                        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(PART_MACROS)} { set macro 1 }
                    }
                }
            }
            if {$worst eq ""} { set worst none }
            puts $channel [list $port $direction $check $worst $macro]
        }
    }
    close $channel
}

# A one-instance top whose ports carry the block's names
proc write_top {netlist block file} {
    set channel [open $netlist]
    set names {}
    set lines {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^\\s*module\\s+$block\\M" $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
            if {$name ni {VDD VSS}} {
                lappend names $name
                lappend lines "  $direction $range$name;"
            }
        } elseif {[llength $names]} {
            break
        }
    }
    close $channel
    if {![llength $names]} { error "compare_views: no ports of $block read from $netlist" }
    set out [open $file w]
    puts $out "module ${block}_top ([join $names {, }]);"
    puts $out [join $lines "\n"]
    puts $out "  $block u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $out "endmodule"
    close $out
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc load_results {file} {
    set channel [open $file]
    set result {}
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line port direction check slack macro
        dict set result $port $check [list $slack $macro $direction]
    }
    close $channel
    return $result
}

# Worst slack of each group, with a flag for a path that ends at a macro
proc group_worst {result check} {
    set worst {}
    dict for {port checks} $result {
        set group [group_of $port]
        lassign [dict get $checks $check] slack macro
        if {$slack eq "none"} {
            dict set worst $group [list none 0]
            continue
        }
        if {![dict exists $worst $group] || ([lindex [dict get $worst $group] 0] ne "none"
                && $slack < [lindex [dict get $worst $group] 0])} {
            dict set worst $group [list $slack $macro]
        }
    }
    return $worst
}

proc cell {value} {
    lassign $value slack macro
    if {$slack eq "none"} { return "none" }
    return [format "%+.1f%s" $slack [expr {$macro ? "*" : ""}]]
}

proc difference {a b} {
    if {[lindex $a 0] eq "none" || [lindex $b 0] eq "none"} { return "." }
    format "%+.1f" [expr {[lindex $a 0] - [lindex $b 0]}]
}

proc compare {} {
    set dir $::env(COMPARE_RESULTS)
    set failed 0

    # Plain budgets against the original, on the flat block
    puts "compare_views: plain SDC against the original SDC on the flat block (slack in ps)"
    foreach mode $::env(COMPARE_MODES) {
        foreach corner $::corners {
            set original [load_results $dir/flat_original_${mode}_$corner.txt]
            set plain    [load_results $dir/flat_plain_${mode}_$corner.txt]
            foreach check {setup hold} {
                set looser 0.0
                set tighter 0.0
                set where ""
                dict for {port checks} $original {
                    set before [lindex [dict get $checks $check] 0]
                    set after [lindex [dict get $plain $port $check] 0]
                    # A path that only the original times fails.
                    if {$before ne "none" && $after eq "none"} {
                        puts "FAIL $mode $corner $check $port: timed under the original SDC only ($before)"
                        set failed 1
                        continue
                    }
                    if {$before eq "none" && $after ne "none"} {
                        incr only_plain($mode,$corner,$check)
                        continue
                    }
                    if {$before eq "none"} continue
                    set gap [expr {$after - $before}]
                    set direction [lindex [dict get $checks $check] 2]
                    if {$gap > $looser} { set looser $gap; set where "$port ($direction)" }
                    if {$gap < $tighter} { set tighter $gap }
                    # Setup budgets are written for SS and hold budgets for FF,
                    # where both directions must hold; inputs must hold everywhere.
                    set binding [expr {($check eq "setup" && $corner eq "SS") || ($check eq "hold" && $corner eq "FF")}]
                    if {$gap > $::env(COMPARE_TOLERANCE) && ($binding || $direction eq "input")} {
                        puts [format "FAIL %s %s %s %s: plain SDC %.1f ps looser than the original" $mode $corner $check $port $gap]
                        set failed 1
                    }
                }
                puts [format "BUDGET %-5s %s %-5s  most looser %+6.1f ps %-22s most tighter %+6.1f ps" \
                    $mode $corner $check $looser $where $tighter]
                if {[info exists only_plain($mode,$corner,$check)]} {
                    puts [format "BUDGET %-5s %s %-5s  %d ports timed under the plain SDC only" \
                        $mode $corner $check $only_plain($mode,$corner,$check)]
                }
            }
            foreach check {setup hold} {
                set before [group_worst $original $check]
                set after  [group_worst $plain $check]
                foreach {group patterns} $::groups {
                    puts [format "GROUP  %-5s %s %-5s  %-17s original %9s  plain %9s  difference %7s" $mode $corner $check \
                        $group [cell [dict get $before $group]] [cell [dict get $after $group]] \
                        [difference [dict get $after $group] [dict get $before $group]]]
                }
            }
        }
    }

    # Timing model against the flat block, both with the plain budgets
    puts "compare_views: Liberty view against the flat block, plain functional budgets (slack in ps)"
    puts [format "%-17s %-5s %s" "Ports" "Check" [join [lmap corner $::corners { format "%-8s %-8s %-7s" "$corner flat" "model" "diff" }] "  "]]
    foreach check {setup hold} {
        foreach corner $::corners {
            set flat($corner)  [group_worst [load_results $dir/flat_plain_func_$corner.txt] $check]
            set model($corner) [group_worst [load_results $dir/model_plain_func_$corner.txt] $check]
        }
        foreach {group patterns} $::groups {
            set row [format "%-17s %-5s" $group $check]
            foreach corner $::corners {
                set a [dict get $flat($corner) $group]
                set b [dict get $model($corner) $group]
                if {[lindex $a 0] eq "none" || [lindex $b 0] eq "none"} {
                    puts "FAIL $group $check $corner: no path in the flat block or the model"
                    set failed 1
                }
                append row [format " %-8s %-8s %-7s  " [cell $a] [cell $b] [difference $b $a]]
            }
            puts "VIEW   $row"
        }
    }
    puts "compare_views: * marks a path that starts or ends at an SRAM macro, whose timing view is typical only, so the figure is an estimate"
    if {$failed} {
        puts "compare_views: FAIL"
        exit 1
    }
    puts "compare_views: PASS"
}

if {[info exists ::env(COMPARE_RESULTS)]} {
    compare
} else {
    time_design
}
