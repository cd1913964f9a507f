# ==============================================================================
# check_views.tcl      hand-off views read back against the pin map
# ==============================================================================

# Runs in tclsh. The netlist and constraints are loaded in sta sessions that
# this script starts, one for each mode. Environment: VIEWS_DIR, PLATFORM_DIR,
# VIEW_GRADE, VIEW_CONFIG (the part's flow config), PART_MACROS and
# VIEW_LAYOUT_NETLIST (the routed netlist, whose macros the views must hold).

set failed 0
set first ""
proc fail {message} {
    puts "FAIL $message"
    if {!$::failed} { set ::first $message }
    set ::failed 1
}

proc finish {} {
    if {$::failed} {
        puts "check_views: FAIL, first fault: $::first"
        exit 1
    }
    puts "check_views: PASS"
    exit 0
}

foreach name {VIEWS_DIR PLATFORM_DIR VIEW_GRADE VIEW_CONFIG PART_MACROS VIEW_LAYOUT_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name not set"
    }
}
if {$failed} { finish }

set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set macros   $::env(PART_MACROS)
set corners  {SS TT FF}
set modes    {func shift}

# ------------------------------------------------------------------------------
# Part
# ------------------------------------------------------------------------------

# The top's name, the die and the macros of the part come from its flow config.
source [file join [file dirname [file normalize [info script]]] flow_settings.tcl]
if {[catch {flow_settings $::env(VIEW_CONFIG) {DESIGN_NAME DIE_AREA MATCH_MACRO NEXTHOP_MACRO}} settings]} {
    fail "flow settings of $::env(VIEW_CONFIG) not read: $settings"
    finish
}
set top            [dict get $settings DESIGN_NAME]
set match_master   [dict get $settings MATCH_MACRO]
set nexthop_master [dict get $settings NEXTHOP_MACRO]
if {[llength [dict get $settings DIE_AREA]] != 4 || $top eq "" || $match_master eq "" || $nexthop_master eq ""} {
    fail "flow config $::env(VIEW_CONFIG) gives no top, die or macros: $settings"
    finish
}
lassign [dict get $settings DIE_AREA] die_x1 die_y1 die_x2 die_y2
set die_width  [format %.3f [expr {$die_x2 - $die_x1}]]
set die_height [format %.3f [expr {$die_y2 - $die_y1}]]

proc view {name file} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $::views/$file
}

set lef_file     [view VIEW_LEF $top.lef]
set netlist_file [view VIEW_NETLIST $top.v]
set pg_file      [view VIEW_PG_NETLIST ${top}_pg.v]
set gds_file     [view VIEW_GDS $top.gds]
set spef_file    [view VIEW_SPEF $top.spef]
foreach corner $corners { set lib_file($corner) [view VIEW_LIB_$corner ${top}_$corner.lib] }
set grade    $::env(VIEW_GRADE)
foreach mode $modes { set sdc_file($mode) [view VIEW_SDC_[string toupper $mode] ${top}_${mode}_$grade.sdc] }

# ------------------------------------------------------------------------------
# Pin map and clock domains
# ------------------------------------------------------------------------------

set edges {
    north {key_* result_* clk rst_n}
    south {reg_* mgmt_clk mgmt_rst_n scan_*}
}
set edge_pins     {north 79 south 95}
set signal_layers {M5}
set supply_layers {M8 M9}

set clocks {clk mgmt_clk}
set domains {
    clk      {key_* result_* rst_n scan_mode scan_en {scan_in\[[0-6]\]} {scan_out\[[0-6]\]}}
    mgmt_clk {reg_* mgmt_rst_n {scan_in\[7\]} {scan_out\[7\]}}
}

# Ports that carry data in the functional mode, in which the timing models
# are written. Scan is held constant there, and the resets are bounded only.
set functional {key_* result_* reg_*}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc near {a b} { expr {abs($a - $b) < 0.0005} }

# ------------------------------------------------------------------------------
# Timing session in sta
# ------------------------------------------------------------------------------

if {[info exists ::env(VIEW_CHECK_MODE)]} {
    set mode $::env(VIEW_CHECK_MODE)
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach flavour {RVT LVT SLVT} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }

    proc capture {what script} {
        sta::redirect_string_begin
        set status [catch {uplevel #0 $script} message]
        set text [sta::redirect_string_end]
        if {$status} { fail "$what: $message" }
        return $text
    }

    # Every warning from here on names a fault of a view.
    proc quiet {what script} {
        set text [capture $what $script]
        foreach line [split $text "\n"] {
            if {[regexp {^(Warning|Error)} $line]} { fail "$what: $line" }
        }
        return $text
    }
    if {$mode eq "func"} {
        foreach corner $corners {
            quiet "timing model $corner" [list read_liberty $lib_file($corner)]
        }
    }
    quiet "netlist" [list read_verilog $netlist_file]
    quiet "netlist" [list link_design $top]
    quiet "$mode constraints" [list read_sdc $sdc_file($mode)]
    quiet "parasitics" [list read_spef $spef_file]

    # The resets have no input delay, since their travel is bounded by
    # set_max_delay alone.
    set text [capture "$mode constraints" {check_setup -verbose -no_input_delay}]
    set missing {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> port]} { lappend missing $port }
    }
    foreach port $missing {
        if {$port ni {rst_n mgmt_rst_n}} { fail "$mode constraints: $port has no input delay" }
    }
    quiet "$mode constraints" {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    set text [quiet "$mode constraints" {report_checks -unconstrained -path_delay min_max -format end -group_path_count 1000000}]
    set open 0
    foreach line [split $text "\n"] {
        if {[regexp {\(unconstrained\)} $line]} { incr open }
    }
    if {$open} { fail "$mode constraints: report_checks -unconstrained lists $open unconstrained lines" }
    puts "views_timing: $mode done"
    exit $failed
}

# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

proc netlist_ports {file} {
    set channel [open $file]
    set ports {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\S+)} $line -> module]} {
            if {$module ne $::top} { error "$file: module $module where $::top was expected" }
            set inside 1
        }
        if {!$inside} continue
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[dict size $ports]} {
            break
        }
    }
    close $channel
    if {![dict size $ports]} { error "$file: no ports of $::top" }
    return $ports
}

set ports {}
foreach file [list $netlist_file $pg_file] {
    if {![file exists $file]} { fail "$file: missing" }
}
if {[catch {set ports [netlist_ports $netlist_file]} message]} { fail "netlist: $message" }
if {[file exists $pg_file]} {
    if {[catch {set supplied [netlist_ports $pg_file]} message]} {
        fail "supply netlist: $message"
    } else {
        foreach supply {VDD VSS} {
            if {![dict exists $supplied $supply] || [dict get $supplied $supply] ne "inout"} {
                fail "$pg_file: no supply port $supply"
            }
        }
        if {[lsort [dict keys [dict remove $supplied VDD VSS]]] ne [lsort [dict keys $ports]]} {
            fail "$pg_file: its signal ports differ from those of $netlist_file"
        }
    }
}
puts "check_views: netlist has [dict size $ports] ports"

# ------------------------------------------------------------------------------
# Modules and macros
# ------------------------------------------------------------------------------

# Modules of a netlist, and the instances of each master outside the cell
# library, with the banks that the match macros name
proc netlist_macros {file} {
    set modules {}
    set counts {}
    set banks {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+([^\s(;]+)} $line -> module]} {
            lappend modules $module
        } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(} $line -> master name] && \
                  $master ni {input output inout wire reg assign} && ![string match *_ASAP7_75t_* $master]} {
            dict incr counts $master
            if {$master eq $::match_master && [regexp {u_bank\\?\[(\d+)\\?\]} $name -> bank]} {
                dict set banks $bank 1
            }
        }
    }
    close $channel
    list $modules $counts [dict size $banks]
}

proc count {counts master} {
    expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}
}

# Both netlists hold the flat top alone, with the routed layout's macros:
# one next-hop macro and six match macros a bank.
set view_macros {}
set banks 0
if {![file exists $::env(VIEW_LAYOUT_NETLIST)]} {
    fail "$::env(VIEW_LAYOUT_NETLIST): missing"
} else {
    lassign [netlist_macros $::env(VIEW_LAYOUT_NETLIST)] layout_modules layout_macros
    foreach file [list $pg_file $netlist_file] {
        if {![file exists $file]} continue
        lassign [netlist_macros $file] modules counts banks
        if {$modules ne [list $top]} {
            fail "$file: modules [join $modules {, }], where the flat $top alone was expected"
        }
        if {[lsort -stride 2 $counts] ne [lsort -stride 2 $layout_macros]} {
            fail "$file: macros $counts, the routed layout has $layout_macros"
        }
        set match   [count $counts $match_master]
        set nexthop [count $counts $nexthop_master]
        if {$nexthop != 1} {
            fail "$file: $nexthop next-hop macros ($nexthop_master), not 1"
        }
        if {$banks == 0 || $match != 6 * $banks} {
            fail "$file: $match match macros ($match_master) in $banks banks, not six a bank"
        }
        set view_macros $counts
    }
    puts "check_views: netlist holds $top alone, with [count $view_macros $match_master] match macros\
        ($match_master) in $banks banks and [count $view_macros $nexthop_master] next-hop macro ($nexthop_master)"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

proc read_lef {file} {
    set macro ""
    set size {}
    set pins {}
    set pin ""
    set layer ""
    set number 0
    foreach line [split [read_text $file] "\n"] {
        incr number
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "MACRO"} { set macro [lindex $words 1] }
        if {$macro eq ""} continue
        if {$pin eq ""} {
            if {$keyword eq "SIZE"} {
                if {[llength $words] != 5 || [lindex $words 2] ne "BY"} { error "$file line $number: SIZE unread" }
                set size [list [lindex $words 1] [lindex $words 3]]
            } elseif {$keyword eq "PIN"} {
                set pin [lindex $words 1]
                dict set pins $pin {use SIGNAL direction "" shapes {}}
            }
            continue
        }
        switch -- $keyword {
            DIRECTION { dict set pins $pin direction [lindex $words 1] }
            USE       { dict set pins $pin use [lindex $words 1] }
            LAYER     { set layer [lindex $words 1] }
            RECT {
                if {[llength $words] != 6} { error "$file line $number: RECT unread" }
                dict with pins $pin { lappend shapes [list $layer {*}[lrange $words 1 4]] }
            }
            POLYGON   { error "$file line $number: polygon pins are not read" }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                    set layer ""
                }
            }
        }
    }
    if {$macro ne $::top} { error "$file: no MACRO $::top" }
    if {![llength $size]} { error "$file: no SIZE" }
    return [list $size $pins]
}

proc shape_edges {x1 y1 x2 y2} {
    set touched {}
    if {[near $y2 $::die_height]} { lappend touched north }
    if {[near $y1 0]}             { lappend touched south }
    if {[near $x1 0]}             { lappend touched west }
    if {[near $x2 $::die_width]}  { lappend touched east }
    return $touched
}

if {![file exists $lef_file]} {
    fail "$lef_file: missing"
} elseif {[catch {read_lef $lef_file} abstract]} {
    fail "abstract: $abstract"
} else {
    lassign $abstract size pins
    lassign $size width height
    if {![near $width $die_width] || ![near $height $die_height]} {
        fail "abstract: SIZE $width x $height um, the die is $die_width x $die_height um"
    }

    set count {}
    set signals {}
    dict for {pin record} $pins {
        set use [dict get $record use]
        set shapes [dict get $record shapes]
        if {![llength $shapes]} {
            fail "abstract: pin $pin has no shape"
            continue
        }

        if {$use in {POWER GROUND}} {
            if {[dict get {POWER VDD GROUND VSS} $use] ne $pin} { fail "abstract: supply pin $pin has USE $use" }
            foreach shape $shapes {
                if {[lindex $shape 0] ni $::supply_layers} {
                    fail "abstract: supply pin $pin has a shape on [lindex $shape 0], outside $::supply_layers"
                }
            }
            continue
        }

        lappend signals $pin
        set expected ""
        dict for {edge patterns} $edges {
            if {[matches $pin $patterns]} { set expected $edge }
        }
        if {$expected eq ""} {
            fail "abstract: pin $pin has no edge in the pin map"
            continue
        }
        set found {}
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ni $signal_layers} { fail "abstract: pin $pin has a shape on $layer, not $signal_layers" }
            set touched [shape_edges $x1 $y1 $x2 $y2]
            if {![llength $touched]} { fail "abstract: pin $pin has a shape inside the outline at ($x1, $y1)" }
            lappend found {*}$touched
        }
        set found [lsort -unique $found]
        if {$found ne $expected} {
            fail "abstract: pin $pin lies on the [join $found {, }] edge, where the pin map gives $expected"
        }
        dict incr count $expected
    }
    foreach supply {VDD VSS} {
        if {![dict exists $pins $supply]} { fail "abstract: no supply pin $supply" }
    }
    dict for {edge number} $edge_pins {
        set placed [expr {[dict exists $count $edge] ? [dict get $count $edge] : 0}]
        if {$placed != $number} { fail "abstract: $placed pins on the $edge edge, the pin map gives $number" }
    }
    if {[dict size $ports] && [lsort $signals] ne [lsort [dict keys $ports]]} {
        fail "abstract: its signal pins differ from the netlist's ports"
    }
    puts "check_views: abstract read, [llength $signals] signal pins, SIZE $width x $height um"
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# {pin {direction D clock 0|1 arcs {{related type} ...}}} of the top's cell
proc read_liberty_pins {file} {
    set stack {}
    set pins {}
    set cell ""
    set related ""
    set type ""
    set number 0
    foreach line [split [read_text $file] "\n"] {
        incr number
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
            lappend stack [list $group $name]
            if {$group eq "cell"} { set cell $name }
            if {$group eq "pin" && $cell eq $::top} {
                set pin $name
                dict set pins $pin {direction "" clock 0 arcs {}}
            }
            if {$group eq "timing"} {
                set related ""
                set type combinational
            }
            continue
        }
        set inner [lindex $stack end 0]
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value] && $cell eq $::top} {
            if {$inner eq "pin" && $attribute eq "direction"} { dict set pins $pin direction $value }
            if {$inner eq "pin" && $attribute eq "clock" && $value eq "true"} { dict set pins $pin clock 1 }
            if {$inner eq "timing" && $attribute eq "related_pin"} { set related $value }
            if {$inner eq "timing" && $attribute eq "timing_type"} { set type $value }
        }
        set closing [regexp -all {\}} $line]
        for {set index 0} {$index < $closing} {incr index} {
            if {![llength $stack]} { error "$file line $number: unbalanced brace" }
            if {[lindex $stack end 0] eq "timing" && $cell eq $::top} {
                dict with pins $pin { lappend arcs [list $related $type] }
            }
            set stack [lrange $stack 0 end-1]
        }
    }
    if {[llength $stack]} { error "$file: unbalanced braces at the end" }
    if {![dict size $pins]} { error "$file: no cell $::top with pins" }
    return $pins
}

foreach corner $corners {
    set file $lib_file($corner)
    if {![file exists $file]} {
        fail "$file: missing"
        continue
    }
    if {[catch {read_liberty_pins $file} pins]} {
        fail "timing model $corner: $pins"
        continue
    }
    if {[dict size $ports] && [lsort [dict keys $pins]] ne [lsort [dict keys $ports]]} {
        fail "timing model $corner: its pins differ from the netlist's ports"
    }
    set silent {}
    dict for {port direction} $ports {
        if {![dict exists $pins $port]} continue
        set record [dict get $pins $port]
        if {[dict get $record direction] ne $direction} {
            fail "timing model $corner: $port is [dict get $record direction], the netlist has $direction"
        }
        if {$port in $clocks} {
            if {![dict get $record clock]} { fail "timing model $corner: $port is not a clock" }
            continue
        }
        set clock ""
        dict for {name patterns} $domains {
            if {[matches $port $patterns]} { set clock $name }
        }
        if {$clock eq ""} {
            fail "timing model $corner: $port has no clock domain in the pin map"
            continue
        }
        set types {}
        foreach arc [dict get $record arcs] {
            lassign $arc related type
            if {$related ne $clock} {
                fail "timing model $corner: $port has a $type arc from $related, its clock is $clock"
            }
            lappend types $type
        }
        if {![matches $port $functional]} {
            if {![llength $types]} { lappend silent $port }
            continue
        }
        set needed [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
        foreach type $needed {
            if {$type ni $types} { fail "timing model $corner: $port has no $type arc from $clock" }
        }
    }
    puts "check_views: timing model $corner read, [dict size $pins] pins, [llength $silent] held in the functional mode without arcs"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

foreach mode $modes {
    set file $sdc_file($mode)
    if {![file exists $file]} {
        fail "$file: missing"
        continue
    }
    set lines [split [read_text $file] "\n"]
    if {![regexp {generated by} [lindex $lines 1]]} { fail "$file: the banner does not say that it is generated" }
    set text [join [lsearch -all -inline -not -regexp $lines {^\s*#}] "\n"]
    foreach {pattern meaning} {
        {\msource\M}        "sources another file"
        {\{\*\}}            "expands a list"
        {at_mean_arrival}   "calls at_mean_arrival"
        {::env}             "reads the environment"
        {(^|\n)\s*if\M}     "holds a condition"
        {-reference_pin}    "refers a budget to a pin"
    } {
        if {[regexp $pattern $text]} { fail "$file: $meaning, so it is not plain SDC" }
    }
}

# Netlist, constraints and parasitics in static timing
foreach mode $modes {
    set status [catch {
        exec env VIEW_CHECK_MODE=$mode sta -no_splash -exit [info script] 2>@1
    } output]
    set lines [split $output "\n"]
    foreach line $lines {
        if {[string match "FAIL *" $line]} { puts $line }
    }
    if {$status || [lsearch $lines "views_timing: $mode done"] < 0} {
        fail "static timing of the $mode mode did not pass: [lindex [lsearch -all -inline -regexp $lines {^(Error|FAIL)}] 0]"
    } else {
        puts "check_views: netlist, $mode constraints and parasitics load in static timing"
    }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Top cells of the layout, and the instances of each macro in the top
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : ""}]
if {$python eq ""} {
    fail "layout: PYTHON_EXE must name a Python with the klayout module"
} elseif {![file exists $gds_file]} {
    fail "$gds_file: missing"
} elseif {[catch {
    exec $python -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print("TOPS " + " ".join(sorted(cell.name for cell in tops)))
counts = dict.fromkeys(sys.argv[2:], 0)
for top in tops:
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in counts:
            counts[name] += instance.cell_inst.size()
for name, count in counts.items():
    print(f"MACRO {name} {count}")
} $gds_file $match_master $nexthop_master 2>@1
} output]} {
    fail "layout: $gds_file could not be read: [lindex [split $output "\n"] end]"
} else {
    set tops ""
    set placed {}
    foreach line [split $output "\n"] {
        if {[regexp {^TOPS (.*)$} $line -> tops]} continue
        if {[regexp {^MACRO (\S+) (\d+)$} $line -> master number]} {
            dict set placed $master $number
        } else {
            fail "layout: unparsed line from the layout reader: $line"
        }
    }
    if {$tops ne $top} {
        fail "layout: top cells are '$tops', not $top"
    }
    foreach master [list $match_master $nexthop_master] {
        if {[count $placed $master] != [count $view_macros $master]} {
            fail "layout: [count $placed $master] instances of $master in $top, the netlist has [count $view_macros $master]"
        }
    }
    puts "check_views: layout top cell $tops, [count $placed $match_master] match macros and\
        [count $placed $nexthop_master] next-hop macro"
}

if {[catch {exec bash scripts/check_withdrawn.sh $gds_file $lef_file $netlist_file $pg_file 2>@1} output]} {
    foreach line [split $output "\n"] {
        if {[string match "FAIL *" $line]} { fail "withdrawn shape: [string range $line 5 end]" }
    }
    if {![llength [lsearch -all [split $output "\n"] "FAIL *"]]} {
        fail "withdrawn shape: the check did not run: [lindex [split $output "\n"] end]"
    }
} else {
    puts "check_views: no view names the withdrawn shape"
}

finish
