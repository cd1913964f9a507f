# ==============================================================================
# scan_stitch.tcl      scan chains by location and the scan_en tree
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set core_chains      7
set leaf_fanout      24
set trunk_fanout     12
set band_height      10.0
set leaf_buffer      [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_buffer     [$db findMaster BUFx4_ASAP7_75t_R]
set tie_master       [$db findMaster TIELOx1_ASAP7_75t_R]
set out_gate         [$db findMaster AND2x2_ASAP7_75t_R]
set gate_buffer      [$db findMaster BUFx2_ASAP7_75t_R]
set dbu              [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Port that a clock pin is fed from, through buffers, inverters and clock gates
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
        set inst   [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

set domains {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port in {clk mgmt_clk}} {
        dict lappend domains $port $inst
        set domain($inst) $port
    } else {
        lappend unclocked $inst
    }
}

# A synchronizer first stage takes D from a register of the other domain. Its
# second stage is the register that its output feeds. Flops here have only an
# inverted output, so both links may pass through inverters.
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
        return [lindex $inputs 0]
    }
    return ""
}

proc source_register {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst  [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set input [single_input $inst]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc next_registers {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
                    lappend found $inst
                } elseif {[single_input $inst] ne ""} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return $found
}

set first_stages {}
foreach port [dict keys $domains] {
    foreach inst [dict get $domains $port] {
        set source [source_register [[$inst findITerm D] getNet]]
        if {$source eq "" || ![info exists domain($source)] || $domain($source) eq $port} {
            continue
        }
        set second ""
        foreach load [next_registers [[$inst findITerm QN] getNet]] {
            if {[info exists domain($load)] && $domain($load) eq $port} {
                set second $load
            }
        }
        dict set first_stages $inst $second
    }
}
set synchronizers 0
dict for {first second} $first_stages {
    if {$second ne ""} {
        puts "Scan stitch: synchronizer [$first getName] ahead of [$second getName]"
        incr synchronizers
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Flops are cut into chains of equal length by x, and each chain runs up and
# down through bands of rows, so that every link is short.
proc order_chains {flops count band} {
    set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set size   [expr {int(ceil(double([llength $sorted]) / $count))}]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set group [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set bands {}
        foreach item $group {
            dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
        }
        set chain {}
        set upward 1
        foreach key [lsort -integer [dict keys $bands]] {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {!$upward} {
                set row [lreverse $row]
            }
            set upward [expr {!$upward}]
            lappend chain {*}[lmap item $row { lindex $item 0 }]
        }
        lappend chains $chain
    }
    return $chains
}

# A first stage goes right in front of its own second stage, so its output
# feeds no other register in shift. No chain ends on a register that samples
# the other clock: the last register that neither does nor follows one is
# moved to the end.
proc keep_stages_together {chain first_stages} {
    foreach {first second} $first_stages {
        set at [lsearch -exact $chain $first]
        if {$at < 0 || $second eq "" || [lsearch -exact $chain $second] < 0} {
            continue
        }
        set chain [lreplace $chain $at $at]
        set chain [linsert $chain [lsearch -exact $chain $second] $first]
    }
    if {[dict exists $first_stages [lindex $chain end]]} {
        set seconds [dict values $first_stages]
        for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
            set inst [lindex $chain $at]
            if {![dict exists $first_stages $inst] && [lsearch -exact $seconds $inst] < 0} {
                set chain [linsert [lreplace $chain $at $at] end $inst]
                break
            }
        }
    }
    return $chain
}

set band [expr {round($band_height * $dbu)}]
set chains {}
if {[dict exists $domains clk]} {
    foreach chain [order_chains [dict get $domains clk] $core_chains $band] {
        lappend chains [keep_stages_together $chain $first_stages]
    }
}
if {[dict exists $domains mgmt_clk]} {
    lappend chains [keep_stages_together [lindex [order_chains [dict get $domains mgmt_clk] 1 $band] 0] $first_stages]
}
if {[llength $chains] != 8} {
    utl::error FLW 921 "Scan stitch: [llength $chains] chains found, 8 expected"
}

# ------------------------------------------------------------------------------
# Chain wiring
# ------------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 922 "Scan stitch: port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Removes an instance whose outputs drive nothing, and then the drivers of its
# inputs that are left without loads (a tie behind a port buffer)
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                set source [$driver getInst]
                $driver disconnect
                remove_unloaded $source
            }
            odb::dbNet_destroy $net
        }
    }
}

# The scan outputs are tied low in the netlist. That driver is removed and a
# buffer drives the port from the last flop of the chain.
proc drive_scan_out {block name source_net master buffer_master} {
    set net [port_net $block $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            remove_unloaded $inst
        } else {
            utl::error FLW 923 "Scan stitch: $name also feeds [[$iterm getInst] getName]"
        }
    }
    # The chain's end reaches the port through an AND with scan_mode, so that
    # scan_out stays at 0 in functional operation instead of following a
    # register that nothing reads there.
    # A buffer then drives the port, as every port needs one before logic.
    set base   [string map {\[ _ \] {}} $name]
    set gate   [odb::dbInst_create $block $master "${base}_gate"]
    set gated  [odb::dbNet_create $block "${base}_gated"]
    set buffer [odb::dbInst_create $block $buffer_master "${base}_buffer"]
    [$gate findITerm A] connect $source_net
    [$gate findITerm B] connect [port_net $block scan_mode]
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
}

set index 0
foreach chain $chains {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    drive_scan_out $block "scan_out\[$index\]" $previous $out_gate $leaf_buffer
    puts [format "Scan stitch: chain %d on %s, %d flops, %s to %s" $index \
        $domain([lindex $chain 0]) [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# Leaves serve runs of neighbouring flops along the chains, and trunks serve
# runs of leaves. Both are kept through the buffer removal of placement.
proc place_at_loads {inst net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}

set scan_enable [port_net $block scan_en]
set flops [concat {*}$chains]
set leaves {}
for {set start 0} {$start < [llength $flops]} {incr start $leaf_fanout} {
    # Instances and nets get different names, or a netlist reader stops on the clash.
    set leaf [odb::dbInst_create $block $leaf_buffer "scan_en_leaf_buffer_[llength $leaves]"]
    set net  [odb::dbNet_create $block "scan_en_leaf_[llength $leaves]"]
    [$leaf findITerm Y] connect $net
    foreach inst [lrange $flops $start [expr {$start + $leaf_fanout - 1}]] {
        [$inst findITerm SE] connect $net
    }
    place_at_loads $leaf $net
    lappend leaves $leaf
}
set trunks 0
for {set start 0} {$start < [llength $leaves]} {incr start $trunk_fanout} {
    set trunk [odb::dbInst_create $block $trunk_buffer "scan_en_trunk_buffer_$trunks"]
    set net   [odb::dbNet_create $block "scan_en_trunk_$trunks"]
    [$trunk findITerm Y] connect $net
    [$trunk findITerm A] connect $scan_enable
    foreach leaf [lrange $leaves $start [expr {$start + $trunk_fanout - 1}]] {
        [$leaf findITerm A] connect $net
    }
    place_at_loads $trunk $net
    $trunk setDoNotTouch 1
    incr trunks
}

# The clock gates' test enables join the nearest leaf. Left on the port net,
# they saw 0.43 ns of slew in shift, against a limit of 0.32.
set gates 0
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "SE"} {
        continue
    }
    lassign [centre $inst] x y
    set nearest ""
    foreach leaf $leaves {
        lassign [centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    # Each gate's test enable gets a buffer of its own beside the gate, fed
    # from the trunk of the nearest leaf. Joined to a leaf, the test enables
    # of gates that later move showed up to 0.4 ns of slew.
    set buffer [odb::dbInst_create $block $gate_buffer "scan_en_gate_buffer_$gates"]
    set net    [odb::dbNet_create $block "scan_en_gate_$gates"]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr gates
}
foreach leaf $leaves {
    $leaf setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Flops outside both domains
# ------------------------------------------------------------------------------

if {[llength $unclocked]} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_low_cell]
    set low [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm L] connect $low
    foreach inst $unclocked {
        [$inst findITerm SE] connect $low
        [$inst findITerm SI] connect $low
        puts "Scan stitch: [$inst getName] has no clock port and stays off the chains"
    }
}

global_connect

puts "Scan stitch: [llength $flops] flops and $gates clock gates on [llength $leaves] scan_en leaves, $trunks trunks,\
    $synchronizers synchronizers, [dict size $first_stages] registers fed from the other clock"
