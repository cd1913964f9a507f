# ==============================================================================
# check_floorplan.tcl      floorplan, pin, layer and scan targets
# ==============================================================================

# Environment: PLATFORM_DIR, PLACED_DEF (first placement), LAYOUT_DEF (the
# layout to check, usually the final DEF) and FLOW_CONFIG (the part's flow
# config, with any files that override it after it).

set target_utilization 56.0
set utilization_margin 1.0
set target_aspect      1.6
set aspect_margin      0.01
set core_chains        7

set failures {}
set notes    {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc note {message} {
    lappend ::notes $message
    puts "     $message"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "check_floorplan: FAIL [llength $::failures] miss(es): [join [lrange $::failures 0 2] {; }]"
        exit 1
    }
    puts "check_floorplan: PASS [join $::notes {, }]"
    exit 0
}

foreach name {PLATFORM_DIR PLACED_DEF LAYOUT_DEF FLOW_CONFIG} {
    if {![info exists ::env($name)]} {
        fail "$name not set"
        finish
    }
}
foreach file [concat $::env(PLATFORM_DIR) $::env(PLACED_DEF) $::env(LAYOUT_DEF) $::env(FLOW_CONFIG)] {
    if {![file exists $file]} {
        fail "$file not found"
        finish
    }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# The config is read by make, since the derivative's config includes the
# 768-entry part's and some of its lines only apply where nothing set them.
source [file join [file dirname [file normalize [info script]]] flow_settings.tcl]
set names {
    LPM_UTILIZATION LPM_ASPECT DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MATCH_MACRO NEXTHOP_MACRO
    LPM_BANK_LAYOUT LPM_CHANNEL LPM_SPINE_MIN LPM_PORT_REGION_HEIGHT LPM_PIN_POSITIONS
}
if {[catch {flow_settings $::env(FLOW_CONFIG) $names} settings]} {
    fail "flow settings of $::env(FLOW_CONFIG) not read: $settings"
    finish
}

proc setting {name} {
    if {![dict exists $::settings $name] || [dict get $::settings $name] eq ""} {
        fail "flow setting $name not found"
        return ""
    }
    dict get $::settings $name
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        fail "layer name '$name' not understood"
        return 0
    }
    return $number
}

if {[setting LPM_UTILIZATION] ne "" && [setting LPM_UTILIZATION] != $target_utilization} {
    fail "flow sizes the core for [setting LPM_UTILIZATION]%, not $target_utilization%"
}
if {[setting LPM_ASPECT] ne "" && [setting LPM_ASPECT] != $target_aspect} {
    fail "flow aspect ratio [setting LPM_ASPECT], not $target_aspect"
}
set min_layer [layer_number [setting MIN_ROUTING_LAYER]]
set max_layer [layer_number [setting MAX_ROUTING_LAYER]]
if {$min_layer < 2 || $max_layer > 7} {
    fail "flow routes signals on M$min_layer to M$max_layer, outside M2 to M7"
}

set match_master   [setting MATCH_MACRO]
set nexthop_master [setting NEXTHOP_MACRO]
set bank_layout    [setting LPM_BANK_LAYOUT]
set pin_file       [setting LPM_PIN_POSITIONS]
if {$bank_layout ni {abutted spine}} {
    fail "bank layout '$bank_layout' is neither abutted nor spine"
}
if {$pin_file ne "" && ![file exists $pin_file]} {
    fail "pin positions $pin_file not found"
}
if {$match_master eq "" || $nexthop_master eq "" || $bank_layout ni {abutted spine} || ![file exists $pin_file]} {
    finish
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lefs [concat [glob $platform/lef/asap7_tech_*.lef] \
    [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] \
    [list $platform/lef/$match_master.lef $platform/lef/$nexthop_master.lef]]

# ------------------------------------------------------------------------------
# Utilization at the first placement
# ------------------------------------------------------------------------------

# Read into a database of its own, so that the layout below stays the
# current design.
set placed_db [odb::dbDatabase_create]
foreach lef $lefs {
    odb::read_lef $placed_db $lef
}
odb::read_def [$placed_db getTech] $::env(PLACED_DEF)
set placed [[$placed_db getChip] getBlock]
set dbu    [$placed getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$placed getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail [format "utilization %.2f%% at placement, target %.0f%% +-%.0f" \
        $utilization $target_utilization $utilization_margin]
}
note [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

# Outline, as frozen in the flow config
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set frozen [setting $name]
    set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
    if {[llength $frozen] != 4} {
        fail "flow setting $name '$frozen' is not four numbers"
        continue
    }
    foreach value $found expected $frozen {
        if {abs($value - $expected) > 0.0005} {
            fail [format "%s of the layout is %.3f %.3f %.3f %.3f, the flow config freezes %s" $name {*}$found $frozen]
            break
        }
    }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect / $target_aspect - 1.0) > $aspect_margin} {
    fail [format "outline %.3f x %.3f um has aspect %.4f, target %.1f +-1%% (core %.4f)" \
        [um [$die dx]] [um [$die dy]] $aspect $target_aspect $core_aspect]
}
note [format "outline %.3f x %.3f um, aspect %.4f (core %.4f)" [um [$die dx]] [um [$die dy]] $aspect $core_aspect]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}
set halo_x [expr {round([lindex [setting MACRO_PLACE_HALO] 0] * $dbu)}]
set halo_y [expr {round([lindex [setting MACRO_PLACE_HALO] end] * $dbu)}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name at [um $x] [um $y] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && \
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Halos, against every standard cell that has an area
set halo_hits 0
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo_x}]
    set ly [expr {[$box yMin] - $halo_y}]
    set ux [expr {[$box xMax] + $halo_x}]
    set uy [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $ux && $lx < [$cell_box xMax] && \
            [$cell_box yMin] < $uy && $ly < [$cell_box yMax]} {
            if {$halo_hits < 5} {
                fail "cell [$cell getName] lies in the halo of [$inst getName]"
            }
            incr halo_hits
        }
    }
}
if {$halo_hits > 5} {
    fail "$halo_hits cells in macro halos in all"
}

# Side of the macro outline that holds its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
        }
    }
    if {![llength $xs]} {
        return none
    }
    set mean [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    if {$mean - [$box xMin] < 0.1 * [$box getDX]} {
        return west
    } elseif {[$box xMax] - $mean < 0.1 * [$box getDX]} {
        return east
    }
    return middle
}

# Match banks: columns of three macros by x, pairs of columns per bank with
# the pins of both facing the channel between them
set columns {}
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $match_master} {
        continue
    }
    dict lappend columns [[$inst getBBox] xMin] $inst
    if {![regexp {u_bank\D*?(\d+)} [$inst getName] -> bank]} {
        fail "match macro [$inst getName] names no bank"
        continue
    }
    dict lappend banks $bank $inst
}
set column_keys [lsort -integer [dict keys $columns]]
set bank_edges {}
if {[llength $column_keys] != 2 * [dict size $banks] || [dict size $banks] == 0} {
    fail "[llength $column_keys] match macro columns for [dict size $banks] banks"
} else {
    set index 0
    foreach key $column_keys {
        set column [dict get $columns $key]
        set bank   [expr {$index / 2}]
        set left   [expr {$index % 2 == 0}]
        set side   [expr {$left ? "east" : "west"}]
        if {[llength $column] != 3} {
            fail "match column at [um $key] um holds [llength $column] macros, not 3"
        }
        set bottom_y [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] yMin}]]
        foreach inst $column {
            # The bottom row is flipped about the x axis as well.
            if {[[$inst getBBox] yMin] == $bottom_y} {
                set orient [expr {$left ? "R180" : "MX"}]
            } else {
                set orient [expr {$left ? "MY" : "R0"}]
            }
            if {[lsearch -exact [dict get $banks $bank] $inst] < 0} {
                fail "[$inst getName] stands in the columns of bank $bank"
            }
            if {[$inst getOrient] ne $orient} {
                fail "[$inst getName] is [$inst getOrient], bank $bank [expr {$left ? "left" : "right"}] column needs $orient"
            }
            if {[pin_side $inst] ne $side} {
                fail "[$inst getName] has its pins [pin_side $inst], not facing the channel ($side)"
            }
        }
        lappend bank_edges [[[lindex $column 0] getBBox] xMin] [[[lindex $column 0] getBBox] xMax]
        incr index
    }
    if {[lindex $bank_edges 0] != [$core xMin]} {
        fail "bank 0 is not flush with the west core edge"
    }
    if {[lindex $bank_edges end] != [$core xMax]} {
        fail "the last bank is not flush with the east core edge"
    }
    note "[dict size $banks] banks of six match macros"
}

# Channels and gaps between banks, from each bank's four column edges
set channels {}
set gaps {}
foreach {west channel_west channel_east east} $bank_edges {
    lappend channels [um [expr {$channel_east - $channel_west}]]
}
for {set index 3} {$index + 1 < [llength $bank_edges]} {incr index 4} {
    lappend gaps [list [lindex $bank_edges $index] [lindex $bank_edges $index+1]]
}
if {[llength $channels]} {
    note "channels [join [lmap width $channels {format %.3f $width}] /] um"
}

# Banks back to back, or two banks and the spine between them
set spine {}
if {$bank_layout eq "abutted"} {
    foreach gap $gaps {
        if {[lindex $gap 0] != [lindex $gap 1]} {
            fail [format "banks %.3f um apart, the abutted layout puts them back to back" \
                [um [expr {[lindex $gap 1] - [lindex $gap 0]}]]]
        }
    }
} elseif {[llength $bank_edges]} {
    if {[dict size $banks] != 2} {
        fail "[dict size $banks] banks, the spine layout takes two"
    }
    set channel [setting LPM_CHANNEL]
    foreach width $channels {
        if {abs($width - $channel) > 0.0015} {
            fail [format "channel of %.3f um, the flow config gives LPM_CHANNEL %s um" $width $channel]
        }
    }
    if {[llength $gaps]} {
        set spine [lindex $gaps 0]
        set spine_width [um [expr {[lindex $spine 1] - [lindex $spine 0]}]]
        if {$spine_width < [setting LPM_SPINE_MIN]} {
            fail [format "spine of %.3f um, narrower than LPM_SPINE_MIN %s um" $spine_width [setting LPM_SPINE_MIN]]
        }
        note [format "spine %.3f to %.3f um, %.3f um wide" [um [lindex $spine 0]] [um [lindex $spine 1]] $spine_width]
    }
}

# Next-hop macro, its halo and its room in the spine
set nexthop {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $nexthop_master} {
        lappend nexthop $inst
    }
}
set nexthop_box {}
if {[llength $nexthop] != 1} {
    fail "[llength $nexthop] next-hop macros ($nexthop_master), not 1"
} else {
    set inst [lindex $nexthop 0]
    set box  [$inst getBBox]
    set nexthop_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMax] != [$core yMax]} {
        fail "next-hop macro top at [um [$box yMax]] um, core edge at [um [$core yMax]] um"
    }
    if {[$inst getOrient] ne "R0"} {
        fail "next-hop macro is [$inst getOrient], not R0"
    }
    if {[pin_side $inst] ne "west"} {
        fail "next-hop macro has its pins [pin_side $inst], not west"
    }
    set room_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
    set room_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] + $room_x && [$box xMin] - $room_x < [$other_box xMax] && \
            [$other_box yMin] < [$box yMax] + $room_y && [$box yMin] - $room_y < [$other_box yMax]} {
            fail "[$other getName] lies in the halo of the next-hop macro"
        }
    }
    if {[llength $spine]} {
        set west_room [expr {[$box xMin] - $room_x - [lindex $spine 0]}]
        set east_room [expr {[lindex $spine 1] - [$box xMax] - $room_x}]
        if {$west_room < 0 || $east_room < 0} {
            fail [format "next-hop macro at %.3f to %.3f um and its halo leave the spine, %.3f to %.3f um" \
                [um [$box xMin]] [um [$box xMax]] [um [lindex $spine 0]] [um [lindex $spine 1]]]
        }
        note [format "next-hop macro at %.3f to %.3f um, R0, flush north, %.3f um of spine west of its halo" \
            [um [$box xMin]] [um [$box xMax]] [um $west_room]]
    }
}

# Register port flops and clock gates at the south end of the spine
if {[llength $spine]} {
    set region_height [setting LPM_PORT_REGION_HEIGHT]
    set region_top    [expr {[$core yMin] + round($region_height * $dbu)}]
    set port_cells 0
    set strays     0
    foreach inst $cells {
        if {![string match "*u_reg_port.*" [$inst getName]] || ![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        incr port_cells
        set box [$inst getBBox]
        if {[$box xMin] < [lindex $spine 0] || [$box xMax] > [lindex $spine 1] || [$box yMax] > $region_top} {
            if {$strays < 5} {
                fail [format "register port cell %s at %.3f %.3f um, outside the spine's south %s um" \
                    [$inst getName] [um [$box xMin]] [um [$box yMin]] $region_height]
            }
            incr strays
        }
    }
    if {$strays > 5} {
        fail "$strays register port cells outside the spine's south $region_height um in all"
    }
    if {!$port_cells} {
        fail "no register port flops or clock gates (*u_reg_port.*) found"
    }
    note "$port_cells register port flops and clock gates in the spine's south $region_height um"
}

# ------------------------------------------------------------------------------
# Pin sides and pin layers
# ------------------------------------------------------------------------------

set north_ports {key_* result_* clk rst_n}
set south_ports {reg_* mgmt_clk mgmt_rst_n scan_*}
set pin_count 0
set pin_x {}
set pin_edges {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni {M8 M9}} {
                    fail "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        if {![llength [$bterm getBPins]]} {
            fail "supply port $name has no pin"
        }
        continue
    }
    set side ""
    foreach pattern $north_ports {
        if {[string match $pattern $name]} {
            set side north
        }
    }
    foreach pattern $south_ports {
        if {[string match $pattern $name]} {
            set side south
        }
    }
    if {$side eq ""} {
        fail "port $name has no side in the plan"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [layer_number [[$box getTechLayer] getName]]
            if {$layer < 2 || $layer > 7} {
                fail "port $name has a pin on M$layer"
            }
            if {$side eq "north" && [$box yMax] != [$die yMax]} {
                fail "port $name is not on the north edge"
            } elseif {$side eq "south" && [$box yMin] != [$die yMin]} {
                fail "port $name is not on the south edge"
            }
            dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
            dict set pin_edges $name $side
        }
    }
    incr pin_count
}
note "$pin_count signal pins on their sides"

# In the spine layout the pins stand over the spine, the north ones west of
# the next-hop macro, and each bus runs in bit order from west to east, as
# pin_plan.py lays them. The release 1.0 pins of the 768-entry part do not.
if {[llength $spine] && [llength $nexthop_box]} {
    set regions [list north [list [lindex $spine 0] [lindex $nexthop_box 0]] south $spine]
    set outside 0
    set buses {}
    dict for {name x} $pin_x {
        lassign [dict get $regions [dict get $pin_edges $name]] low high
        if {$x < $low || $x > $high} {
            if {$outside < 5} {
                fail [format "port %s at %.3f um, outside %.3f to %.3f um over the spine" $name [um $x] [um $low] [um $high]]
            }
            incr outside
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus [list $bit $x]
        }
    }
    if {$outside > 5} {
        fail "$outside ports outside the spine in all"
    }
    dict for {bus bits} $buses {
        set previous {}
        foreach entry [lsort -integer -index 0 $bits] {
            lassign $entry bit x
            if {[llength $previous] && $x <= [lindex $previous 1]} {
                fail [format "bus %s out of bit order: %s\[%d\] at %.3f um, %s\[%d\] at %.3f um" \
                    $bus $bus [lindex $previous 0] [um [lindex $previous 1]] $bus $bit [um $x]]
            }
            set previous $entry
        }
    }
    note "[dict size $buses] buses in bit order over the spine"
}

# ------------------------------------------------------------------------------
# Pin positions
# ------------------------------------------------------------------------------

# The blocks that abut the part are drawn to its pin positions (release 1.0's
# for the 768-entry part), so every signal pin must lie where they give.
set positions {}
set handle [open $pin_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
        dict set positions $name [list $layer $x $y]
    } elseif {[regexp {^\s*[^#\s]} $line]} {
        fail "unparsed line in [file tail $pin_file]: $line"
    }
}
close $handle

set units [$block getDbUnitsPerMicron]
set placed_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $positions $name]} {
        fail "port $name has no position in [file tail $pin_file]"
        continue
    }
    lassign [dict get $positions $name] layer x y
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set box_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set box_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            set box_layer [[$box getTechLayer] getName]
            if {abs($box_x - $x) > 0.0005 || abs($box_y - $y) > 0.0005 || $box_layer ne $layer} {
                fail [format "port %s at (%.3f, %.3f) on %s, not at (%s, %s) on %s" \
                    $name $box_x $box_y $box_layer $x $y $layer]
            }
        }
    }
    incr placed_count
}
if {$placed_count != [dict size $positions]} {
    fail "$placed_count signal ports, [dict size $positions] positions in [file tail $pin_file]"
}
note "$placed_count signal pins at the positions of [file tail $pin_file]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The database keeps routed wires as an encoded stream, so the layers are
# read from the NETS section of the DEF. A wire has two points or more, while
# a via or a patch has one.
set wires {}
set handle [open $::env(LAYOUT_DEF)]
set section ""
set routed_nets 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line -> found]} {
        set section $found
        continue
    }
    if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section ne "NETS"} {
        continue
    }
    if {[regexp {^\s*-\s} $line]} {
        incr routed_nets
    }
    if {[regexp {(?:ROUTED|NEW)\s+(\w+)\s+(.*)$} $line -> layer rest]} {
        regsub {\s*;\s*$} $rest {} rest
        if {[regexp -all {\(} $rest] >= 2 && ![string match *RECT* $rest]} {
            dict incr wires $layer
        }
    }
}
close $handle
if {![dict size $wires]} {
    fail "no routed signal wires in $::env(LAYOUT_DEF)"
}
dict for {layer count} $wires {
    set number [layer_number $layer]
    if {$number < 2 || $number > 7} {
        fail "$count signal wire segments on $layer"
    }
}
set layer_list [lsort [dict keys $wires]]
note "signal wires on [lindex $layer_list 0] to [lindex $layer_list end]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Buffers, inverters and delay cells have one input and one output
proc single_input {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isBlock] && ![is_flop $inst]} {
        return [list [lindex $inputs 0] [lindex $outputs 0]]
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Input port that feeds a clock pin through buffers, inverters and gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[set pins [single_input $inst]] ne ""} {
            set net [[lindex $pins 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Register that drives a net through single-input cells
proc source_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return $inst
        }
        set pins [single_input $inst]
        if {$pins eq ""} {
            return ""
        }
        set net [[lindex $pins 0] getNet]
    }
    return ""
}

# Scan inputs and output ports that a net reaches through single-input cells
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[set pins [single_input $inst]] ne "" && [[lindex $pins 1] getNet] ne "NULL"} {
                lappend pending [[lindex $pins 1] getNet]
            } elseif {[string match {*scan_out_*_gate} [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                # the chain-end gate with scan_mode on its other input
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set flops {}
foreach inst $cells {
    if {[is_flop $inst]} {
        lappend flops $inst
        set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
    }
}

# Registers whose D comes from the other clock domain
set first_stages {}
foreach inst $flops {
    set source [source_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && $domain($source) ne "" && $domain($source) ne $domain($inst)} {
        dict set first_stages $inst 1
    }
}

set on_chain {}
set chain_count 0
set lengths {}
for {set index 0} {$index < $core_chains + 1} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set expected [expr {$index < $core_chains ? "clk" : "mgmt_clk"}]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$index\] not found or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set ended ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]} }]
            fail "chain $index: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}] ([join [lrange $names 0 3] {, }])"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            set ended $item
            break
        }
        if {[dict exists $on_chain $item]} {
            fail "chain $index: [$item getName] is reached twice"
            break
        }
        dict set on_chain $item $index
        if {$domain($item) ne $expected} {
            fail "chain $index: [$item getName] is clocked from '$domain($item)', not $expected"
        }
        incr length
        set last $item
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $index: [$item getName] has no QN net"
            break
        }
    }
    if {$ended eq ""} {
        continue
    }
    if {$ended ne "scan_out\[$index\]"} {
        fail "chain $index ends at $ended, not scan_out\[$index\]"
        continue
    }
    if {$last ne "" && [dict exists $first_stages $last]} {
        fail "chain $index ends on [$last getName], which samples the other clock domain"
    }
    lappend lengths $length
    incr chain_count
}

# Flops off the chains: the reset synchronizers' asynchronous stages and the
# first stages of crossings may stay off, every other flop may not.
set off_chain 0
set exempt 0
foreach inst $flops {
    if {[dict exists $on_chain $inst]} {
        continue
    }
    if {[dict exists $first_stages $inst] || \
        (![is_scan_flop $inst] && [[$inst getMaster] findMTerm RESETN] ne "NULL")} {
        incr exempt
        continue
    }
    if {$off_chain < 5} {
        fail "flop [$inst getName] ([[$inst getMaster] getName]) is on no chain"
    }
    incr off_chain
}
if {$off_chain > 5} {
    fail "$off_chain flops on no chain in all"
}
note "$chain_count chains of [join $lengths /] flops, $exempt synchronizer flops off them"

finish
