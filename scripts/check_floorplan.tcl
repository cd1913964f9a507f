# ==============================================================================
# check_floorplan.tcl      floorplan, pin, layer and scan targets
# ==============================================================================

# Environment: PLATFORM_DIR, PLACED_DEF (first placement), LAYOUT_DEF (the
# layout to check, usually the final DEF), FLOW_CONFIG (flow/config.mk) and
# PIN_POSITIONS (flow/pin_positions.tcl).

set target_utilization 56.0
set utilization_margin 1.0
set target_aspect      1.6
set aspect_margin      0.01
set core_chains        7
set match_master       fakeram7_64x256
set nexthop_master     fakeram_256x64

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

foreach name {PLATFORM_DIR PLACED_DEF LAYOUT_DEF FLOW_CONFIG PIN_POSITIONS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name not set or not found"
        finish
    }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lefs [concat [glob $platform/lef/asap7_tech_*.lef] \
    [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] \
    [list $platform/lef/$match_master.lef $platform/lef/$nexthop_master.lef]]

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set settings {}
set handle [open $::env(FLOW_CONFIG)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle

proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "flow setting $name not found"
        return ""
    }
    dict get $::settings $name
}

if {[setting LPM_UTILIZATION] ne "" && [setting LPM_UTILIZATION] != $target_utilization} {
    fail "flow sizes the core for [setting LPM_UTILIZATION]%, not $target_utilization%"
}
if {[setting LPM_ASPECT] ne "" && [setting LPM_ASPECT] != $target_aspect} {
    fail "flow aspect ratio [setting LPM_ASPECT], not $target_aspect"
}
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        fail "layer name $name not understood"
        return 0
    }
    return $number
}
set min_layer [layer_number [setting MIN_ROUTING_LAYER]]
set max_layer [layer_number [setting MAX_ROUTING_LAYER]]
if {$min_layer < 2 || $max_layer > 7} {
    fail "flow routes signals on M$min_layer to M$max_layer, outside M2 to M7"
}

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

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect / $target_aspect - 1.0) > $aspect_margin} {
    fail [format "outline %.3f x %.3f um has aspect %.4f, target %.1f +-1%% (core %.4f)" \
        [um [$die dx]] [um [$die dy]] $aspect $target_aspect $core_aspect]
}
note [format "outline aspect %.4f (core %.4f)" $aspect $core_aspect]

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
        incr index
    }
    set first [lindex [dict get $columns [lindex $column_keys 0]] 0]
    set last  [lindex [dict get $columns [lindex $column_keys end]] 0]
    if {[[$first getBBox] xMin] != [$core xMin]} {
        fail "bank 0 is not flush with the west core edge"
    }
    if {[[$last getBBox] xMax] != [$core xMax]} {
        fail "the last bank is not flush with the east core edge"
    }
    note "[dict size $banks] banks of six match macros"
}

# Next-hop macro
set nexthop {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $nexthop_master} {
        lappend nexthop $inst
    }
}
if {[llength $nexthop] != 1} {
    fail "[llength $nexthop] next-hop macros, not 1"
} else {
    set inst [lindex $nexthop 0]
    if {[[$inst getBBox] yMax] != [$core yMax]} {
        fail "next-hop macro top at [um [[$inst getBBox] yMax]] um, core edge at [um [$core yMax]] um"
    }
    if {[pin_side $inst] ne "west"} {
        fail "next-hop macro has its pins [pin_side $inst], not west"
    }
}

# ------------------------------------------------------------------------------
# Pin sides and pin layers
# ------------------------------------------------------------------------------

set north_ports {key_* result_* clk rst_n}
set south_ports {reg_* mgmt_clk mgmt_rst_n scan_*}
set pin_count 0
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
        }
    }
    incr pin_count
}
note "$pin_count signal pins on their sides"

# ------------------------------------------------------------------------------
# Pin positions of release 1.0
# ------------------------------------------------------------------------------

# The header parser and the next-hop resolver abut the block, so every signal
# pin must lie where release 1.0 placed it.
set positions {}
set handle [open $::env(PIN_POSITIONS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
        dict set positions $name [list $layer $x $y]
    } elseif {[regexp {^\s*[^#\s]} $line]} {
        fail "unparsed line in [file tail $::env(PIN_POSITIONS)]: $line"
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
        fail "port $name has no position in [file tail $::env(PIN_POSITIONS)]"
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
    fail "$placed_count signal ports, [dict size $positions] positions in [file tail $::env(PIN_POSITIONS)]"
}
note "$placed_count signal pins at the positions of release 1.0"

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
            } elseif {[string match {scan_out_*_gate} [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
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
