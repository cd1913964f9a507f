# ==============================================================================
# eco.tcl      functional ECO 1 on the routed start layout
# ==============================================================================

# Run by the flow's generic script target in the ECO's own flow variant. It
# opens the routed and filled start layout, applies the derived netlist patch
# (ECO_PATCH), places the new cells beside their loads with every start cell
# locked, stitches the new scan flops into the nearest chain, routes the nets
# that changed and writes the result as the variant's filled database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]

# Repair picks from the flow's cells. The patch's scan flops and clock gate
# are created by name and need no exception.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}

remove_fillers

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------------------

set new_cells {}
set clock_pins {}

proc find_net {kind name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$kind eq "net"} {
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    } elseif {$net eq "NULL"} {
        utl::error FLW 931 "ECO: net $name of the start layout not found"
    }
    return $net
}

proc eco_cell {name master pins} {
    set block  [ord::get_db_block]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        utl::error FLW 932 "ECO: no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 933 "ECO: cell $name exists already"
    }
    foreach pin $pins {
        lassign $pin pin_name target
        lassign $target kind value
        set iterm [$inst findITerm $pin_name]
        if {$kind eq "clock"} {
            lappend ::clock_pins [list $iterm $value]
            continue
        }
        $iterm connect [find_net $kind $value]
    }
    lappend ::new_cells $inst
}

proc eco_reconnect {name pin target} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 934 "ECO: cell $name of the start layout not found"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net {*}$target]
}

proc eco_port {name target} {
    utl::error FLW 935 "ECO: output $name changes, which the patch does not allow"
}

source $::env(ECO_PATCH)
puts "ECO: [llength $new_cells] cells created"

# A new clock gate drives its registers with no tree below it. At x1 the
# miss pointer's gate gave 99 ps of slew on its 16 sinks at TT, against the
# limit of 60 ps, so new gates get the x3 cell.
foreach inst $new_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_R]
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the start cells that drive it or that
# it drives, and cells that touch only new cells at the mean of those.
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}

set fixed_points [dict create]
set neighbours   [dict create]
foreach inst $new_cells {
    set points {}
    set linked {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set fanout [llength [$net getITerms]]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $is_new [$other_inst getName]]} {
                lappend linked $other_inst
            } elseif {[$other isOutputSignal] || ([$iterm isOutputSignal] && $fanout <= 8)} {
                lappend points [inst_centre $other_inst]
            }
        }
    }
    dict set fixed_points $inst $points
    dict set neighbours $inst $linked
}

set all_points {}
dict for {inst points} $fixed_points {
    lappend all_points {*}$points
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 0}]] / [llength $all_points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 1}]] / [llength $all_points]}]
foreach inst $new_cells {
    set position($inst) [list $centre_x $centre_y]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set points [dict get $fixed_points $inst]
        foreach other [dict get $neighbours $inst] {
            lappend points $position($other)
        }
        if {[llength $points] > 0} {
            set position($inst) [list \
                [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        }
    }
}

foreach inst $new_cells {
    lassign $position($inst) x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Repair works on the new cells and their nets alone: every start cell, and
# every net that no new cell touches, is held.
proc hold_start_objects {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::is_new [$inst getName]] && ![$inst isDoNotTouch]} {
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        set touched 0
        foreach iterm [$net getITerms] {
            if {[dict exists $::is_new [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            lappend held $net
        }
    }
    return $held
}

# Only the new cells move in legalization and repair. A locked start cell
# was moved by a site in both.
proc fix_start_cells {} {
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend fixed $inst
        }
    }
    return $fixed
}

proc legalize_new_cells {} {
    set fixed [fix_start_cells]
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

legalize_new_cells

# Slew, capacitance and fanout of the new nets, on placement estimates. The
# select of the multiplexer form drives 16 registers' gates and read 323 ps
# of slew at SS, against the limit of 320 ps, without this step.
set held [hold_start_objects]
foreach object $held {
    $object setDoNotTouch 1
}
set fixed [fix_start_cells]
estimate_parasitics -placement
repair_design
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        dict set is_new [$inst getName] 1
    }
}
legalize_new_cells

# ------------------------------------------------------------------------------
# Clock of the new gate
# ------------------------------------------------------------------------------

# The new gate hangs on the branch net of the nearest clock gate that shares
# its clock in the RTL. Registers on that clock sit at the leaves of the
# branch, where a gate's own delay would make its registers late.
foreach item $clock_pins {
    lassign $item iterm siblings
    lassign [inst_centre [$iterm getInst]] x y
    set gates [lmap sibling $siblings {
        set sibling_inst [$block findInst [lindex $sibling 0]]
        expr {$sibling_inst ne "NULL" && [string match ICG* [[$sibling_inst getMaster] getName]] ? $sibling : [continue]}
    }]
    if {[llength $gates] > 0} {
        set siblings $gates
    }
    set best ""
    foreach sibling $siblings {
        lassign $sibling name pin
        set sibling_inst [$block findInst $name]
        if {$sibling_inst eq "NULL"} {
            continue
        }
        lassign [inst_centre $sibling_inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$sibling_inst findITerm $pin]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 936 "ECO: no clock found for [[$iterm getInst] getName]"
    }
    $iterm connect [$best getNet]
    puts [format "ECO: %s/%s on %s, the clock of %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [[$best getNet] getName] [[$best getInst] getName] \
        [expr {$best_distance / $dbu}]]
    set gate [$iterm getInst]
    foreach output [$gate getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            [$output getNet] setSigType CLOCK
        }
    }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# New scan flops take scan_en from the leaf buffer of the nearest flop and go
# into the chain at the flop nearest to them, in nearest-neighbour order.
proc nearest_scan_flop {x y exclude} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $exclude [$inst getName]]} {
            continue
        }
        lassign [inst_centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc chain_load {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return ""
}

set scan_flops {}
foreach inst $new_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

if {[llength $scan_flops] > 0} {
    foreach inst $scan_flops {
        lassign [inst_centre $inst] x y
        set leaf [nearest_scan_flop $x $y $is_new]
        [$inst findITerm SE] connect [[$leaf findITerm SE] getNet]
    }

    set x 0.0
    set y 0.0
    foreach inst $scan_flops {
        lassign [inst_centre $inst] ix iy
        set x [expr {$x + $ix / [llength $scan_flops]}]
        set y [expr {$y + $iy / [llength $scan_flops]}]
    }
    set skip $is_new
    while {1} {
        set head [nearest_scan_flop $x $y $skip]
        if {$head eq ""} {
            utl::error FLW 937 "ECO: no chain link found for the new scan flops"
        }
        set next [chain_load $head]
        if {$next ne ""} {
            break
        }
        dict set skip [$head getName] 1
    }

    set order {}
    set remaining $scan_flops
    lassign [inst_centre $head] x y
    while {[llength $remaining] > 0} {
        set best ""
        foreach inst $remaining {
            lassign [inst_centre $inst] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        set remaining [lsearch -all -inline -exact -not $remaining $best]
        lassign [inst_centre $best] x y
    }

    set previous [[$head findITerm QN] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $next disconnect
    $next connect $previous
    puts [format "ECO: %d scan flops between %s and %s" [llength $order] [$head getName] [[$next getInst] getName]]
}

# ------------------------------------------------------------------------------
# Routing and timing repair
# ------------------------------------------------------------------------------

# Nets whose pins were added, removed or moved since the last round lose their
# wires, and only they are routed again.
proc route_changed {round} {
    set block [ord::get_db_block]
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::signatures $name] || [dict get $::signatures $name] ne [net_signature $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend rerouted $name
            lappend ::rerouted $name
        }
    }
    puts [format "ECO round %d: %d nets routed again" $round [llength $rerouted]]

    global_route -end_incremental

    set drc_report $::env(REPORTS_DIR)/eco_drc_$round.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set stream [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
    }
    if {$violations > 0} {
        utl::error FLW 938 "ECO: detailed routing left $violations violations ($drc_report)"
    }

    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set ::signatures [$net getName] [net_signature $net]
        }
    }
}

proc extract_all {round} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco_$round.spef
    write_spef $spef
    set result {}
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
    foreach corner [sta::corners] {
        set setup [worst_slack -corner [$corner name] -max]
        set hold  [worst_slack -corner [$corner name] -min]
        puts [format "ECO round %d: corner %s setup %.1f ps hold %.1f ps" $round [$corner name] $setup $hold]
        lappend result $setup $hold
    }
    report_checks -path_delay max -corner slow -fields {fanout cap slew} -format full_clock_expanded
    report_checks -path_delay min -corner fast -fields {fanout cap slew} -format full_clock_expanded
    return $result
}

set rerouted {}
route_changed 0
set slacks [extract_all 0]

# Margins in ps. Setup keeps the 1.1 flow's margin on the routed layout. The
# flow's hold figure read 3 ps better than sign-off's on the new paths, so
# hold keeps 10 ps. Without the held nets a hold margin took 65 buffers on
# paths that the ECO had not touched.
set setup_margin 25.0
set hold_margin  10.0


for {set round 1} {$round <= 2} {incr round} {
    set worst_setup [tcl::mathfunc::min {*}[lmap {setup hold} $slacks {set setup}]]
    set worst_hold  [tcl::mathfunc::min {*}[lmap {setup hold} $slacks {set hold}]]
    if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin} {
        break
    }
    remove_fillers
    global_route -start_incremental
    set held [hold_start_objects]
    foreach object $held {
        $object setDoNotTouch 1
    }
    set fixed [fix_start_cells]
    if {$worst_setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
    }
    if {$worst_hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            dict set is_new [$inst getName] 1
        }
    }
    legalize_new_cells
    route_changed $round
    set slacks [extract_all $round]
}

set added [expr {[dict size $is_new]}]
puts [format "ECO: %d cells added, %d nets routed again" $added [llength [lsort -unique $rerouted]]]
set stream [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst [lsort [dict keys $is_new]] {
    set cell [$block findInst $inst]
    puts $stream [format "%s %s %.3f %.3f" $inst [[$cell getMaster] getName] \
        {*}[lmap value [$cell getLocation] {expr {double($value) / $dbu}}]]
}
close $stream
set stream [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $stream [join [lsort -unique $rerouted] "\n"]
close $stream

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
