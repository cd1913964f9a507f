# ==============================================================================
# pins.tcl      port sides and regions of lpm_slice
# ==============================================================================

set block [ord::get_db_block]

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set core     [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]

# ------------------------------------------------------------------------------
# Landmarks from the placed macros
# ------------------------------------------------------------------------------

# Channels lie between a match macro with its pins east and the next one
# with its pins west, in the middle macro row.
set match_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend match_y [[$inst getBBox] yMin]
    }
}
set middle_y [lindex [lsort -integer -unique $match_y] 1]

set left_edges  {}
set right_edges {}
set nexthop_x   ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {$master eq "fakeram7_64x256" && [$box yMin] == $middle_y} {
        if {[$inst getOrient] eq "MY"} {
            lappend left_edges [microns [$box xMax]]
        } else {
            lappend right_edges [microns [$box xMin]]
        }
    } elseif {$master eq "fakeram_256x64"} {
        set nexthop_x [microns [$box xMin]]
    }
}
set left_edges  [lsort -real $left_edges]
set right_edges [lsort -real $right_edges]
set middle      [expr {[llength $left_edges] / 2}]
set channel_lx  [lindex $left_edges $middle]
set channel_ux  [lindex $right_edges $middle]

# ------------------------------------------------------------------------------
# North edge: key and result links, clock and reset
# ------------------------------------------------------------------------------

# The links take the stretch west of the next-hop macro, beside the clock
# entry at the centre, where the ingress and result registers are placed.
set link_lx [expr {$centre_x - 60.0}]
set link_ux [expr {$nexthop_x - 2.0}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $link_lx $link_ux] \
    -pin_names [ports_matching $block {key_* result_*}]

set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]] \
    -pin_names {clk}
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre_x - 6.0}] [expr {$centre_x - 2.0}]] \
    -pin_names {rst_n}

# ------------------------------------------------------------------------------
# South edge: register port, management clock and scan
# ------------------------------------------------------------------------------

# The register port block sits at the south mouth of the middle channel.
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$channel_lx + 2.0}] [expr {$channel_ux - 2.0}]] \
    -pin_names [ports_matching $block {reg_* mgmt_* scan_*}]

puts [format "Pins: links on top %.2f to %.2f um, register port on bottom %.2f to %.2f um" \
    $link_lx $link_ux $channel_lx $channel_ux]
