# ==============================================================================
# congestion.tcl      global-route congestion map by layer
# ==============================================================================

# Run twice, because openroad cannot read the layout tool's database and the
# layout tool draws no picture. Without FLOW_DEF the layout tool writes the
# gcell table, and with it openroad draws the table over the DEF.

set layers {M2 M3 M4 M5 M6 M7}

if {[info exists ::env(FLOW_DEF)]} {

    # --------------------------------------------------------------------------
    # Pictures
    # --------------------------------------------------------------------------

    source [file join [file dirname [info script]] read_layout.tcl]

    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]

    # The heat map shows usage over capacity, so the table's demand and
    # adjusted capacity are written into the DEF's gcell grid in their place.
    set table [open $::env(CONGESTION_TABLE)]
    while {[gets $table line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        lassign $line name x y capacity usage adjusted demand
        set layer [$tech findLayer $name]
        $grid setCapacity $layer $x $y $adjusted
        $grid setUsage    $layer $x $y $demand
    }
    close $table

    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set width 640.0
    if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
        set width $::env(FLOW_IMAGE_WIDTH)
    }
    set scale [expr {[lindex $area 2] / $width}]

    # Each picture shows the straps of its own layer under the map
    gui::set_heatmap Routing ShowLegend 1
    foreach name $layers {
        gui::set_heatmap Routing Layer $name
        gui::set_heatmap Routing rebuild
        set options [list -display_option {{Heat Maps/Routing Congestion} true}]
        foreach other [$tech getLayers] {
            if {[$other getType] eq "ROUTING"} {
                set shown [expr {[$other getName] eq $name ? "true" : "false"}]
                lappend options -display_option [list "Layers/[$other getName]" $shown]
            }
        }
        save_image -area $area -resolution $scale {*}$options $::env(CONGESTION_IMAGES)_$name.png
        puts "Congestion: $::env(CONGESTION_IMAGES)_$name.png"
    }
    return
}

# ------------------------------------------------------------------------------
# Gcell table of the stored route
# ------------------------------------------------------------------------------

# The database keeps the capacity and usage of every gcell from the last full
# global route, with blockages and the layer reserve counted as usage. The
# stage is not routed again, because a fresh route of the same database lands
# elsewhere by a few tracks.
read_db $::env(RESULTS_DIR)/5_1_grt.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
set nx    [llength [$grid getGridX]]
set ny    [llength [$grid getGridY]]
set pitch [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / [$block getDbUnitsPerMicron]}]

foreach name $layers {
    set layer [$tech findLayer $name]
    for {set x 0} {$x < $nx} {incr x} {
        for {set y 0} {$y < $ny} {incr y} {
            set capacity($name,$x,$y) [expr {int([$grid getCapacity $layer $x $y])}]
            set usage($name,$x,$y)    [expr {int([$grid getUsage $layer $x $y])}]
        }
    }
}

# ------------------------------------------------------------------------------
# Net classes
# ------------------------------------------------------------------------------

proc net_class {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    set name  [$net getName]
    set pins  [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set sinks 0
    set scan  0
    foreach iterm [$net getITerms] {
        set inst  [$iterm getInst]
        set mterm [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match *u_nexthop* [$inst getName]]} {
                return next-hop
            }
            switch -glob $mterm {
                rd_out* { return rd_out }
                wd_in*  { return wd_in }
                default { return match-control }
            }
        }
        if {[$iterm isInputSignal]} {
            incr sinks
            if {$mterm in {SI SE}} {
                incr scan
            }
        }
    }
    if {[string match *near_rows_hit* $name]} {
        return near_rows_hit
    }
    if {[string match scan* $name] || ($sinks > 0 && $scan == $sinks)} {
        return scan
    }
    foreach bterm [$net getBTerms] {
        switch -glob [$bterm getName] {
            reg_* - mgmt_* { return register-port }
            key_* - result_* { return key-result }
        }
    }
    foreach iterm [$net getITerms] {
        if {[string match u_reg_port.* [[$iterm getInst] getName]]} {
            return register-port
        }
    }
    if {$pins <= 2} {
        return other-2
    } elseif {$pins < 10} {
        return other-3-9
    }
    return other-10
}

set classes {clock rd_out wd_in match-control next-hop near_rows_hit scan register-port key-result
             other-2 other-3-9 other-10}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set class_of([$net getName]) [net_class $net]
    }
}

# ------------------------------------------------------------------------------
# Vertical guides
# ------------------------------------------------------------------------------

# Guides of the stored route, kept only where they run across gcells on a
# vertical layer, for the count of nets through each hot spot
set gcell [lindex [$grid getGridX] 1]
set guide_file [open $::env(RESULTS_DIR)/route.guide]
set vertical {}
while {[gets $guide_file line] >= 0} {
    set fields [split $line]
    if {[llength $fields] == 1 && $line ni {( )}} {
        set net $line
    } elseif {[llength $fields] == 5 && [lindex $fields 4] in {M3 M5 M7}} {
        lassign $fields x0 y0 x1 y1
        set gy0 [expr {$y0 / $gcell}]
        set gy1 [expr {($y1 - 1) / $gcell}]
        if {$gy1 > $gy0} {
            lappend vertical [list $net [expr {$x0 / $gcell}] [expr {($x1 - 1) / $gcell}] $gy0 $gy1]
        }
    }
}
close $guide_file

# ------------------------------------------------------------------------------
# Reserve and blockages
# ------------------------------------------------------------------------------

# A second route with the signal nets removed, on this copy only, gives the
# usage of blockages and reserve alone. Macro pins left without their nets
# count as blockages, so M4 reads a few tracks low at the macro pin edges.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}
source $::env(FASTROUTE_TCL)
global_route -allow_congestion

set table_name $::env(REPORTS_DIR)/congestion_gcells.txt
set table [open $table_name w]
puts $table "# layer x y capacity usage adjusted_capacity demand"
foreach name $layers {
    set layer [$tech findLayer $name]
    set total($name) 0
    for {set x 0} {$x < $nx} {incr x} {
        for {set y 0} {$y < $ny} {incr y} {
            set blocked  [expr {int([$grid getUsage $layer $x $y])}]
            set adjusted [expr {max(0, $capacity($name,$x,$y) - $blocked)}]
            set demand   [expr {max(0, $usage($name,$x,$y) - $blocked)}]
            set free($name,$x,$y)   $adjusted
            set used($name,$x,$y)   $demand
            set total($name) [expr {$total($name) + $demand}]
            if {$adjusted > 0 || $demand > 0} {
                puts $table [format "%s %d %d %d %d %d %d" $name $x $y \
                    $capacity($name,$x,$y) $usage($name,$x,$y) $adjusted $demand]
            }
        }
    }
}
close $table
foreach name $layers {
    puts [format "Congestion: demand %-3s %9d tracks" $name $total($name)]
}

# ------------------------------------------------------------------------------
# Hot spots
# ------------------------------------------------------------------------------

# Windows of 4 x 4 gcells, stepped by half a window, by routing direction
set window 4
set step [expr {$window / 2}]

proc window_sum {name x y} {
    global used free window
    set demand 0
    set adjusted 0
    for {set i $x} {$i < $x + $window} {incr i} {
        for {set j $y} {$j < $y + $window} {incr j} {
            incr demand   $used($name,$i,$j)
            incr adjusted $free($name,$i,$j)
        }
    }
    list $demand $adjusted
}

set report [open $::env(REPORTS_DIR)/congestion_hotspots.rpt w]
foreach {direction group} {vertical {M3 M5 M7} horizontal {M2 M4 M6}} {
    set windows {}
    set above_90 0
    set above_95 0
    for {set x 0} {$x + $window <= $nx} {incr x $step} {
        for {set y 0} {$y + $window <= $ny} {incr y $step} {
            set demand 0
            set adjusted 0
            foreach name $group {
                lassign [window_sum $name $x $y] layer_demand layer_adjusted
                incr demand   $layer_demand
                incr adjusted $layer_adjusted
            }
            if {$adjusted > 0} {
                set ratio [expr {double($demand) / $adjusted}]
                lappend windows [list $ratio $x $y]
                incr above_90 [expr {$ratio >= 0.90}]
                incr above_95 [expr {$ratio >= 0.95}]
            }
        }
    }

    puts $report "Hot spots, $direction layers ($window x $window gcells of $pitch um)"
    puts $report "[llength $windows] windows, $above_95 at 95% or more, $above_90 at 90% or more"
    puts $report [format "%-20s %6s  %-32s  %s" "Window (um)" "Use" "Demand / capacity by layer" "Nets across the middle by class"]
    set listed {}
    foreach entry [lsort -real -decreasing -index 0 $windows] {
        lassign $entry ratio x y
        set near 0
        foreach spot $listed {
            if {abs([lindex $spot 0] - $x) < 2 * $window && abs([lindex $spot 1] - $y) < 2 * $window} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        lappend listed [list $x $y]

        set by_layer {}
        foreach name $group {
            lassign [window_sum $name $x $y] demand adjusted
            lappend by_layer "$name $demand/$adjusted"
        }

        set crossing {}
        if {$direction eq "vertical"} {
            set middle [expr {$y + $window / 2}]
            set seen {}
            foreach guide $vertical {
                lassign $guide net gx0 gx1 gy0 gy1
                if {$gy0 < $middle && $gy1 >= $middle && $gx1 >= $x && $gx0 < $x + $window
                        && ![dict exists $seen $net]} {
                    dict set seen $net 1
                }
            }
            foreach class $classes {
                set count($class) 0
            }
            foreach net [dict keys $seen] {
                incr count($class_of($net))
            }
            foreach class $classes {
                if {$count($class) > 0} {
                    lappend crossing "$class $count($class)"
                }
            }
        }
        puts $report [format "(%5.1f,%5.1f)-(%5.1f,%5.1f) %5.1f%%  %-32s  %s" \
            [expr {$x * $pitch}] [expr {$y * $pitch}] \
            [expr {($x + $window) * $pitch}] [expr {($y + $window) * $pitch}] \
            [expr {100.0 * $ratio}] [join $by_layer {, }] [join $crossing {, }]]
        if {[llength $listed] == 10} {
            break
        }
    }
    puts $report ""
}
close $report
puts "Congestion: $table_name and $::env(REPORTS_DIR)/congestion_hotspots.rpt written"
