# ==============================================================================
# floorplan.tcl      outline and macro placement of both parts
# ==============================================================================

# Sourced twice: before the floorplan is made, to size the outline from the
# netlist, and again as the macro placement step once rows exist.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Stacked macros are kept 0.48 um (ten M4 tracks) apart. Abutted, the
# router cannot reach the lowest output pin of the upper macro without
# breaking M4 spacing to the obstruction of the lower one.
set stack_gap 0.48

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

if {[llength [$block getRows]] == 0} {
    if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
        puts "Floorplan: frozen outline, core $::env(CORE_AREA)"
        return
    }

    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    # Scan flops, port buffers and repair add area at placement, which the
    # utilization target counts. A cell area measured at a first placement,
    # where given, stands in for the netlist's.
    if {[env_var_exists_and_non_empty LPM_OUTLINE_CELL_AREA]} {
        puts [format "Floorplan: cells %.1f um2 in the netlist, %.1f um2 at the first placement" \
            $cell_area $::env(LPM_OUTLINE_CELL_AREA)]
        set cell_area $::env(LPM_OUTLINE_CELL_AREA)
    }

    # The outline (die) is 1.6 times as wide as it is high, and utilization is
    # counted over the core inside it. The core height goes in steps of 8 rows
    # (2.16 um), which is also a whole number of M4 tracks, so that a macro
    # flush with the north edge has its pins on track. The width follows from
    # the aspect, in whole sites.
    set utilization [expr {$::env(LPM_UTILIZATION) / 100.0}]
    set aspect      $::env(LPM_ASPECT)
    set margin      $::env(LPM_CORE_MARGIN)
    set core_area   [expr {($cell_area + $macro_area) / $utilization}]
    set linear      [expr {2.0 * $margin * ($aspect - 1.0)}]
    set height      [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
    set height      [snap $height 2.16]

    # The outline must take a stack of three match macros. Where the banks
    # abut (768 entries), the north strip above the stack must also take the
    # next-hop macro and its south halo; below about 2,100 um2 of cells it
    # cannot at 56%. In the spine layout (512 entries) the next-hop macro sits
    # in the spine beside the stacks. The outline grows by steps until it fits.
    set match_h   0.0
    set nexthop_h 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {[string match "*u_nexthop*" [$inst getName]]} {
            set nexthop_h [expr {double([$master getHeight]) / $dbu}]
        } else {
            set match_h [expr {double([$master getHeight]) / $dbu}]
        }
    }
    set halo   [lindex $::env(MACRO_ROWS_HALO_Y) 0]
    set needed [expr {3 * $match_h + 2 * $stack_gap}]
    if {$::env(LPM_BANK_LAYOUT) eq "abutted"} {
        set needed [expr {$needed + $nexthop_h + $halo}]
    }
    while {$height < $needed} {
        set height [expr {$height + 2.16}]
    }
    set width [snap [expr {$aspect * ($height + 2 * $margin) - 2 * $margin}] 0.054]

    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
        [expr {$margin + $width}] [expr {$margin + $height}]]
    set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 \
        [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

    puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
        $cell_area $macro_area $width $height \
        [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
    return
}

# ------------------------------------------------------------------------------
# Macros by master and instance name
# ------------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set match_macros {}
set nexthop_macro ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {u_bank\D*?(\d+)\D*?u_field\D*?(\d+)} $name -> bank field]} {
        dict set match_macros $bank $field $inst
    } elseif {[string match "*u_nexthop*" $name]} {
        set nexthop_macro $inst
    }
}

set banks [dict size $match_macros]
if {$banks == 0 || $nexthop_macro eq ""} {
    utl::error FLW 901 "Floorplan: match or next-hop macros not found"
}
dict for {bank fields} $match_macros {
    if {[dict size $fields] != 6} {
        utl::error FLW 902 "Floorplan: bank $bank has [dict size $fields] field macros, not 6"
    }
}

# ------------------------------------------------------------------------------
# Match banks
# ------------------------------------------------------------------------------

# Each bank is two columns of three macros with their pin edges facing the
# bank's own channel: the left column mirrored (pins east), the right one not
# (pins west). Fields 0 to 2 stack in the left column, 3 to 5 in the right.
# Bank 0 is flush west and the last bank flush east.
#
# In the abutted layout (768 entries) the banks stand back to back. The middle
# bank's channel is wider than the others by LPM_MIDDLE_CHANNEL_EXTRA, which
# they give up in equal parts. Besides its bank it carries the register port's
# wires from the south edge and the logic around the clock entry, and with
# equal channels its global route alone overflowed.
#
# In the spine layout (512 entries) the channels are LPM_CHANNEL wide, the
# width that routed in the abutted layout, and the spine between the two banks
# takes the shared logic, the next-hop macro and the clock entry.
#
# The bottom row is also flipped about the x axis, so that its rd_out pins lie
# next to those of the middle row. Every hit bit joins rd_out of all three
# rows, and with the bands 47 um apart the vertical wires into the channel
# overflowed the global route at the pin edges.
set first     [lindex [dict get $match_macros 0 0] 0]
set ram_w     [expr {double([[$first getMaster] getWidth]) / $dbu}]
set ram_h     [expr {double([[$first getMaster] getHeight]) / $dbu}]

# Left edge and channel width of each bank
set bank_spans {}
if {$::env(LPM_BANK_LAYOUT) eq "spine"} {
    if {$banks != 2} {
        utl::error FLW 905 "Floorplan: the spine layout takes two banks, not $banks"
    }
    set channel [expr {double($::env(LPM_CHANNEL))}]
    set bank_w  [expr {2 * $ram_w + $channel}]
    set spine_lx [expr {$core_lx + $bank_w}]
    set spine_ux [expr {$core_ux - $bank_w}]
    if {$spine_ux - $spine_lx < $::env(LPM_SPINE_MIN)} {
        utl::error FLW 906 [format "Floorplan: spine of %.2f um is narrower than %.2f um" \
            [expr {$spine_ux - $spine_lx}] $::env(LPM_SPINE_MIN)]
    }
    lappend bank_spans [list $core_lx $channel] [list $spine_ux $channel]
} else {
    set channel [expr {($core_ux - $core_lx - 2 * $banks * $ram_w) / $banks}]
    set bank_w  [expr {2 * $ram_w + $channel}]
    set middle_bank  [expr {$banks / 2}]
    set middle_extra $::env(LPM_MIDDLE_CHANNEL_EXTRA)
    set bank_x       $core_lx
    dict for {bank fields} $match_macros {
        if {$bank == $middle_bank} {
            set width [expr {$channel + $middle_extra}]
        } else {
            set width [expr {$channel - $middle_extra / ($banks - 1)}]
        }
        lappend bank_spans [list $bank_x $width]
        set bank_x [expr {$bank_x + 2 * $ram_w + $width}]
    }
}

if {$channel < 10.0} {
    utl::error FLW 903 [format "Floorplan: channel of %.2f um is too narrow" $channel]
}

# A flipped macro moves its pins by the height less twice the pin offset,
# which must still be a whole number of M4 tracks.
set m4_pitch   [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set pin_box    [lindex [[lindex [[[$first getMaster] findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / (2.0 * $dbu)}]
set flip_shift [expr {fmod($ram_h - 2 * $pin_offset, $m4_pitch)}]
if {$flip_shift > 1e-6} {
    set flip_shift [expr {$m4_pitch - $flip_shift}]
}

set channel_x {}
dict for {bank fields} $match_macros {
    lassign [lindex $bank_spans $bank] bank_x width
    set left_x  [snap $bank_x 0.001]
    set right_x [snap [expr {$bank_x + $ram_w + $width}] 0.001]
    lappend channel_x [list [expr {$left_x + $ram_w}] $right_x]
    dict for {field inst} $fields {
        set row  [expr {$field % 3}]
        set left [expr {$field < 3}]
        set x    [expr {$left ? $left_x : $right_x}]
        set y    [expr {$core_ly + $row * ($ram_h + $stack_gap)}]
        if {$row == 0} {
            set y      [expr {$y + $flip_shift}]
            set orient [expr {$left ? "R180" : "MX"}]
        } else {
            set orient [expr {$left ? "MY" : "R0"}]
        }
        place_macro -macro_name [$inst getName] -location [list $x [snap $y 0.001]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}
set stack_top [expr {$core_ly + 3 * $ram_h + 2 * $stack_gap}]

# ------------------------------------------------------------------------------
# Next-hop macro
# ------------------------------------------------------------------------------

# Flush with the north core edge, pins facing west. Where the banks abut, its
# west edge is a little east of the centre, so that the clock entry and the
# logic around it keep their rows. In the spine it stands against the spine's
# east side, with its pins towards the shared logic in the rest of the spine.
set nexthop_w [expr {double([[$nexthop_macro getMaster] getWidth]) / $dbu}]
set nexthop_h [expr {double([[$nexthop_macro getMaster] getHeight]) / $dbu}]
set nexthop_y [expr {$core_uy - $nexthop_h}]
if {$::env(LPM_BANK_LAYOUT) eq "spine"} {
    set halo_x    [lindex $::env(MACRO_ROWS_HALO_X) 0]
    set nexthop_x [expr {floor(($spine_ux - $halo_x - $nexthop_w) / 0.054) * 0.054}]
} else {
    set centre_x  [expr {($core_lx + $core_ux) / 2}]
    set nexthop_x [snap [expr {$centre_x + 10.0}] 0.054]
    if {$nexthop_y - [lindex $::env(MACRO_ROWS_HALO_Y) 0] < $stack_top} {
        utl::error FLW 904 [format "Floorplan: north strip of %.2f um has no room for the next-hop macro" \
            [expr {$core_uy - $stack_top}]]
    }
}
place_macro -macro_name [$nexthop_macro getName] -location [list $nexthop_x $nexthop_y] \
    -orientation R0 -exact
$nexthop_macro setPlacementStatus FIRM

# The rows left between the next-hop halo and the match stack are short
# pieces wedged between macros, so that stretch is cut out of them before
# the taps go in.
set halo     [lindex $::env(MACRO_ROWS_HALO_X) 0]
set cut_lx   [expr {round(($nexthop_x - $halo) * $dbu)}]
set cut_ux   [expr {round(($nexthop_x + $nexthop_w + $halo) * $dbu)}]
set cut_ly   [expr {round($stack_top * $dbu)}]
set cut_uy   [expr {round($nexthop_y * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
    if {$::env(LPM_BANK_LAYOUT) ne "abutted"} {
        break
    }
    set box [$row getBBox]
    if {[$box yMin] < $cut_ly || [$box yMax] > $cut_uy || [$box xMax] <= $cut_lx || [$box xMin] >= $cut_ux} {
        continue
    }
    set site      [$row getSite]
    set site_w    [$site getWidth]
    set name      [$row getName]
    set orient    [$row getOrient]
    set y         [$box yMin]
    set left_n    [expr {max(0, ($cut_lx - [$box xMin]) / $site_w)}]
    set right_x   [expr {[$box xMin] + int(ceil(double($cut_ux - [$box xMin]) / $site_w)) * $site_w}]
    set right_n   [expr {max(0, ([$box xMax] - $right_x) / $site_w)}]
    set left_x    [$box xMin]
    odb::dbRow_destroy $row
    if {$left_n > 0} {
        odb::dbRow_create $block ${name}_west $site $left_x $y $orient HORIZONTAL $left_n $site_w
    }
    if {$right_n > 0} {
        odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_n $site_w
    }
    incr cut_rows
}

# ------------------------------------------------------------------------------
# Register port at the south end of the spine
# ------------------------------------------------------------------------------

# The register port's 2 ns budgets leave its placement free, and the placer
# drew its registers to the middle of the spine, between its pins and the
# update unit. A region keeps them at the south end beside their pins, which
# leaves the middle of the spine to the lookup logic.
if {$::env(LPM_BANK_LAYOUT) eq "spine"} {
    set region_h $::env(LPM_PORT_REGION_HEIGHT)
    set region   [odb::dbRegion_create $block register_port]
    odb::dbBox_create $region [expr {round($spine_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
        [expr {round($spine_ux * $dbu)}] [expr {round(($core_ly + $region_h) * $dbu)}]
    set group [odb::dbGroup_create $region register_port]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "*u_reg_port.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "Floorplan: %d register port registers kept within %.1f um of the south edge" $members $region_h]
}

# ------------------------------------------------------------------------------
# Record for the pin and scan steps
# ------------------------------------------------------------------------------

if {$::env(LPM_BANK_LAYOUT) eq "spine"} {
    puts [format "Floorplan: spine %.3f to %.3f um, %.3f um wide" $spine_lx $spine_ux [expr {$spine_ux - $spine_lx}]]
}
puts [format "Floorplan: %d banks, channel %.3f um, stack top %.3f um, next-hop at %.3f %.3f, %d rows cut below it" \
    $banks $channel $stack_top $nexthop_x $nexthop_y $cut_rows]
foreach span $channel_x {
    puts [format "Floorplan: channel %.3f to %.3f um" {*}$span]
}
