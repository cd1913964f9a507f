# ==============================================================================
# port_budgets.tcl      port budgets of the routed layout as numbers
# ==============================================================================

# An openroad session with BUDGET_CORNER set measures the mean clock arrivals
# of one mode at one corner, and a tclsh run writes the mode's SDC from the
# slow and fast measurements.

set mode   $::env(BUDGET_MODE)
set source $::env(BUDGET_SOURCE)

# ------------------------------------------------------------------------------
# Constraints without the budget reference
# ------------------------------------------------------------------------------

# Returns the SDC text with every port delay counted from the clock edge, each
# shifted by the offset that offset_of gives for its clock, sense and side.
proc rewrite {file offset_of} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel

    set out {}
    set comment {}
    set references {}
    set command ""
    foreach line $lines {
        if {$command eq ""} {
            if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
                if {[string trim $line] eq ""} {
                    if {![llength $out] && [regexp {^#\s*=+} [lindex $comment 0]]} { set comment {} }
                    if {[llength $comment] || [lindex $out end] ne ""} { lappend out {*}$comment $line }
                    set comment {}
                } else {
                    lappend comment $line
                }
                continue
            }
        }
        append command $line "\n"
        if {![info complete $command]} continue
        set text [string trimright $command "\n"]
        set command ""

        if {[regexp {^\s*source\s+\S*/opt/signoff/} $text]} {
            set comment {}
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> name clock]} {
            dict set references $name $clock
            set comment {}
            continue
        }
        if {[regexp {^\s*if\s+\{\[info exists ::clock_tree_built\][^\}]*\}\s*\{(.*)\}\s*$} $text -> body]} {
            lappend out "# Clocks are propagated on the routed layout"
            lappend out {*}[outdent $body]
            set comment {}
            continue
        }
        # The grade's period becomes a number, and the check that it was read
        # goes, leaving its comment to the next command.
        if {[regexp {^\s*set\s+core_period\s+(\d+)\s*$} $text -> period]} {
            set core_period $period
            set comment {}
            continue
        }
        if {[regexp {^\s*if\s+\{!\[info exists core_period\]\}} $text]} {
            continue
        }
        if {[string first {$core_period} $text] >= 0} {
            if {![info exists core_period]} { error "port_budgets: $file uses the core period before setting it" }
            set text [string map [list {$core_period} $core_period] $text]
        }
        if {[regexp {^\s*if\s+\{\[info exists ::env\(\w+\)\]\}\s*\{.*\}\s*else\s*\{(.*)\}\s*$} $text -> body]} {
            lappend out "# Scan inputs are held at 0 in functional operation"
            lappend out {*}[outdent $body]
            set comment {}
            continue
        }
        if {[regexp {^\s*if\b} $text]} {
            error "port_budgets: $file holds a condition that has no plain form: [lindex [split $text "\n"] 0]"
        }
        if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $text \
                -> indent verb name side value objects]} {
            if {![dict exists $references $name]} { error "port_budgets: \$$name is no budget reference in $file" }
            set clock [dict get $references $name]
            set sense [expr {$verb eq "set_input_delay" ? "input" : "output"}]
            set offset [{*}$offset_of $clock $sense $side]
            set text [format "%s%s -clock %s -%s %.2f %s" $indent $verb $clock $side [expr {$value + $offset}] $objects]
        }
        if {[string first "\{*\}" $text] >= 0 || [string first at_mean_arrival $text] >= 0} {
            error "port_budgets: $file has a line that this script can't make plain: $text"
        }
        lappend out {*}$comment $text
        set comment {}
    }
    lappend out {*}$comment
    return [list $references [join $out "\n"]]
}

proc outdent {body} {
    set lines {}
    foreach line [split [string trim $body "\n"] "\n"] {
        lappend lines [regsub {^    } $line ""]
    }
    return $lines
}

proc zero {args} { return 0.0 }

# ------------------------------------------------------------------------------
# Measurement at one corner
# ------------------------------------------------------------------------------

proc measure {mode source} {
    set platform $::env(BUDGET_PLATFORM)
    set corner   $::env(BUDGET_CORNER)

    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach flavour {RVT LVT SLVT} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    set macro_lefs {}
    foreach macro $::env(LPM_MACROS) {
        read_liberty $platform/lib/NLDM/$macro.lib
        lappend macro_lefs $platform/lef/$macro.lef
    }
    foreach lef [concat [glob $platform/lef/asap7_tech_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] \
                     $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(BUDGET_DEF)

    lassign [rewrite $source zero] references text
    set unreferenced $::env(BUDGET_OUT)/${mode}_unreferenced.sdc
    set channel [open $unreferenced w]
    puts $channel $text
    close $channel
    read_sdc $unreferenced
    read_spef $::env(BUDGET_SPEF)

    # Macros and clock gates are no sinks of the tree, so they are left out.
    # The budgets of the original constraints count from one reference
    # register, the one whose arrival midway between early and late lies
    # nearest the mean, and static timing takes that register's late arrival
    # for a -max delay and its early one for a -min delay. Its early/late
    # spread can be well off the mean spread: 20 ps on a layout with branch
    # clock gates, where the mean late arrival gave a plain budget that much
    # looser.
    set result {}
    foreach clock [lsort -unique [dict values $references]] {
        set early {}
        set late {}
        set names {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set instance [$pin instance]
            if {[[[ord::get_db] findMaster [get_property $instance ref_name]] isBlock]} continue
            set gate 0
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                if {[sta::is_clock $output]} { set gate 1 }
            }
            if {$gate} continue
            with_output_to_variable report [list report_arrival -digits 6 $pin]
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> min max]} {
                lappend early $min
                lappend late $max
                lappend names [get_full_name $pin]
            }
        }
        if {![llength $early]} { error "port_budgets: no register of $clock has a propagated arrival" }
        set count [llength $early]
        set mean_early [expr {[tcl::mathop::+ {*}$early] / $count}]
        set mean_late  [expr {[tcl::mathop::+ {*}$late] / $count}]
        set middle     [expr {($mean_early + $mean_late) / 2}]
        set ranked {}
        foreach name $names min $early max $late {
            lappend ranked [list [expr {abs(($min + $max) / 2 - $middle)}] $name $min $max]
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap reference reference_early reference_late
        dict set result $clock [list \
            count $count \
            early $reference_early \
            late  $reference_late \
            mean_early $mean_early \
            mean_late  $mean_late \
            reference $reference \
            spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
        puts [format "port_budgets: %s %s %s: %d registers, mean early %.2f ps, mean late %.2f ps, reference %s early %.2f ps, late %.2f ps" \
            $mode $corner $clock $count $mean_early $mean_late $reference $reference_early $reference_late]
    }
    set channel [open $::env(BUDGET_OUT)/${mode}_$corner.arrivals w]
    puts $channel $result
    close $channel
}

# ------------------------------------------------------------------------------
# Plain SDC from the slow and fast measurements
# ------------------------------------------------------------------------------

# Static timing refers a -max delay to the late arrival at its reference pin
# and a -min delay to the early one, for inputs and outputs alike. An output
# budget is subtracted, as it ends at the arrival instead of starting there.
proc offset {clock sense side} {
    set corner [expr {$side eq "max" ? "SS" : "FF"}]
    set arrival [dict get [dict get $::arrivals($corner) $clock] [expr {$side eq "max" ? "late" : "early"}]]
    expr {$sense eq "input" ? $arrival : -$arrival}
}

proc write_plain {mode source} {
    # Setup budgets take the slow corner and hold budgets the fast one, where
    # each check binds.
    foreach corner {SS FF} {
        set channel [open $::env(BUDGET_ARRIVALS)/${mode}_$corner.arrivals]
        set ::arrivals($corner) [read $channel]
        close $channel
    }

    lassign [rewrite $source offset] references text

    set name [file tail $::env(BUDGET_SDC)]
    set rule [string repeat = 78]
    set header [list "# $rule" \
        [format "# %-22s %s mode constraints, generated by flow/port_budgets.tcl" $name $mode] \
        "# $rule" ""]
    lappend header "# Written from [file tail $source] and the routed layout. Each port delay is the budget"
    lappend header "# counted from the clock arrival at the register of its clock whose arrival lies"
    lappend header "# nearest the mean of its registers. A -max delay adds that register's late arrival"
    lappend header "# at SS and a -min delay its early arrival at FF, and an output delay subtracts it."
    lappend header "# The figures hold for this layout only."
    foreach clock [lsort -unique [dict values $references]] {
        foreach corner {SS FF} {
            set arrival [dict get $::arrivals($corner) $clock]
            lappend header [format "#   %-9s %s  early %7.2f ps  late %7.2f ps  at %s (mean of %d registers: %.2f, %.2f ps)" \
                $clock $corner [dict get $arrival early] [dict get $arrival late] [dict get $arrival reference] \
                [dict get $arrival count] [dict get $arrival mean_early] [dict get $arrival mean_late]]
        }
    }
    lappend header ""

    set channel [open $::env(BUDGET_SDC) w]
    puts $channel [join $header "\n"]
    puts $channel [string trimleft $text "\n"]
    close $channel
    puts "port_budgets: wrote $::env(BUDGET_SDC)"
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

if {[info exists ::env(BUDGET_CORNER)]} {
    measure $mode $source
} else {
    write_plain $mode $source
}
