# ==============================================================================
# floorplan_picture.tcl      labelled floorplan picture of either part
# ==============================================================================

# Highlights and labels need the GUI, which runs offscreen here.
if {![gui::enabled]} {
    utl::error FLW 947 "Floorplan picture: run openroad with -gui"
}

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc box_centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die    [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

# ------------------------------------------------------------------------------
# Display
# ------------------------------------------------------------------------------

# Pin markers are drawn by layer and only for pins whose net type is
# visible, so layers and the signal and clock nets stay on, with their wires
# hidden by shape type. The standard cells are drawn at this scale only in
# the detailed view.
gui::set_display_controls "*"                       visible false
gui::set_display_controls "Layers/*"                visible true
gui::set_display_controls "Nets/Signal"             visible true
gui::set_display_controls "Nets/Clock"              visible true
gui::set_display_controls "Instances/Macro"         visible true
gui::set_display_controls "Instances/StdCells/*"    visible true
gui::set_display_controls "Shape Types/Pins"        visible true
gui::set_display_controls "Shape Types/Pin Names"   visible true
gui::set_display_controls "Misc/Labels"             visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Detailed view"      visible true

# ------------------------------------------------------------------------------
# Match banks and next-hop macro
# ------------------------------------------------------------------------------

set banks {}
set nexthop ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {u_bank\D*?(\d+)\D*?u_field\D*?(\d+)} $name -> bank field]} {
        dict set banks $bank $field $inst
    } elseif {[string match "*u_nexthop*" $name]} {
        set nexthop $inst
    }
}
if {[dict size $banks] < 2 || $nexthop eq ""} {
    utl::error FLW 941 "Floorplan picture: match banks and the next-hop macro expected"
}

set label_size 14
set small_size 12

# Each bank gets its own highlight color (green, yellow, cyan). Fields 0 to
# 2 form the west column and 3 to 5 the east one, with the channel between.
dict for {bank fields} $banks {
    if {[dict size $fields] != 6} {
        utl::error FLW 942 "Floorplan picture: bank $bank has [dict size $fields] field macros, not 6"
    }
    set west_ux 0.0
    set east_lx $die_ux
    dict for {field inst} $fields {
        set box [$inst getBBox]
        if {$field < 3} {
            set west_ux [expr {max($west_ux, [microns [$box xMax]])}]
        } else {
            set east_lx [expr {min($east_lx, [microns [$box xMin]])}]
        }
        if {$field == 1 || $field == 4} {
            add_label -position [box_centre $box] -anchor center -color white -size $label_size "bank $bank"
        }
    }
    if {[select -type Inst -name "*u_bank*${bank}*.u_match.u_field*u_ram" -highlight $bank] != 6} {
        utl::error FLW 943 "Floorplan picture: bank $bank macros not matched by name"
    }

    set channel_x [expr {($west_ux + $east_lx) / 2}]
    add_label -position [list $channel_x 20.0] -anchor center -color white -size $small_size "channel"
    add_label -position [list $channel_x 10.0] -anchor center -color white -size $small_size \
        [format "%.1f um" [expr {$east_lx - $west_ux}]]
}

select -type Inst -name [$nexthop getName] -highlight 3
set box [$nexthop getBBox]
add_label -position [list [expr {[microns [$box xMin]] - 2.0}] [lindex [box_centre $box] 1]] \
    -anchor "right center" -color white -size $label_size "next hop"

# ------------------------------------------------------------------------------
# Pins and clock entry
# ------------------------------------------------------------------------------

# The markers stand out of the die by 2% of its larger side. The clock nets
# are highlighted from their pins to the root buffer of each tree.
set marker [expr {0.02 * max($die_ux, $die_uy)}]

set north_lx $die_ux
set north_ux 0.0
set south_lx $die_ux
set south_ux 0.0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        utl::error FLW 946 "Floorplan picture: pin [$bterm getName] is not placed"
    }
    foreach pin_box $boxes {
        set x [lindex [box_centre $pin_box] 0]
        if {[microns [$pin_box yMax]] >= $die_uy} {
            set north_lx [expr {min($north_lx, $x)}]
            set north_ux [expr {max($north_ux, $x)}]
        } elseif {[microns [$pin_box yMin]] <= 0.0} {
            set south_lx [expr {min($south_lx, $x)}]
            set south_ux [expr {max($south_ux, $x)}]
        } else {
            utl::error FLW 944 "Floorplan picture: pin [$bterm getName] is not on the north or south edge"
        }
    }
}

foreach net {clk mgmt_clk} {
    if {[select -type Net -name $net -highlight 4] != 1} {
        utl::error FLW 945 "Floorplan picture: clock net $net not found"
    }
}

set clk_x   [lindex [box_centre [[$block findBTerm clk] getBBox]] 0]
set north_y [expr {$die_uy + $marker / 2}]
add_label -position [list [expr {$north_lx - 2.0}] $north_y] -anchor "right center" -color white -size $label_size "key"
add_label -position [list [expr {$north_ux + 2.0}] $north_y] -anchor "left center" -color white -size $label_size "result"
add_label -position [list $clk_x [expr {$die_uy + $marker + 1.0}]] -anchor "bottom center" -color orange -size $label_size "clk"

set south_y [expr {-$marker / 2}]
add_label -position [list [expr {$south_lx - 2.0}] $south_y] -anchor "right center" -color orange -size $label_size "mgmt_clk"
add_label -position [list [expr {$south_ux + 2.0}] $south_y] -anchor "left center" -color white -size $label_size "register port"

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

# The area keeps the image's 1.6 aspect, with room above the die for the
# clock label. It is half a pixel wider and higher than the image, because
# save_image rounds the pixel count down and would lose the last column.
set width  800
set height 500
set top    18.0
set bottom 12.0
set pixel  [expr {($die_uy + $top + $bottom) / $height}]
set side   [expr {($width * $pixel - $die_ux) / 2}]
set area   [list [expr {-$side}] [expr {-$bottom}] \
                 [expr {$die_ux + $side + $pixel / 2}] [expr {$die_uy + $top + $pixel / 2}]]

save_image -area $area -resolution $pixel $::env(FLOW_IMAGE)
