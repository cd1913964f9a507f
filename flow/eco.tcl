# ==============================================================================
# eco.tcl      timing repair on the routed database
# ==============================================================================

# Run by the flow's generic script target after routing. It reads the routed
# and filled database, extracts it, and repairs whatever setup or hold slack is
# below the margins with an incremental route. With nothing below them the
# database is written back unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_procs.tcl]

# Margins in ps. The flow's extraction and sign-off's differed by up to
# 13 ps in setup and a few ps in hold, and a routed setup repair costs little.
set setup_margin 25.0
set hold_margin  5.0
set corners      [sta::corners]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Each corner reads the extracted parasitics by name, because a single
# read_spef leaves the fast corner with estimated wires.
proc extract_all {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
}

proc report_slacks {label} {
    set result {}
    foreach corner [sta::corners] {
        set name  [$corner name]
        set setup [worst_slack -corner $name -max]
        set hold  [worst_slack -corner $name -min]
        puts [format "ECO %s: corner %s setup %.1f ps hold %.1f ps" $label $name $setup $hold]
        lappend result $setup $hold
    }
    return $result
}

extract_all $::env(RESULTS_DIR)/5_4_eco_before.spef
set before [report_slacks before]

set worst_setup [tcl::mathfunc::min {*}[lmap {setup hold} $before {set setup}]]
set worst_hold  [tcl::mathfunc::min {*}[lmap {setup hold} $before {set hold}]]

# ------------------------------------------------------------------------------
# Port registers against the mean arrival
# ------------------------------------------------------------------------------

# The routed branches of the banks run later than the tree step's estimate,
# and further than the short ones of the port registers beside the clock
# entry. A group more than 20 ps early at the slow corner gets a clock buffer
# in front of it, about 25 ps there, against the limit of 30 ps.
set block [ord::get_db_block]
set ::branch_gates [find_branch_gates $block]
set port_delays {}
set port_groups [group_offsets [mean_register_arrival]]
dict for {iterm offset} $port_groups {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "ECO port register %s %.1f ps from the mean" $name $offset]
    if {$offset < -20.0} {
        dict set port_delays $iterm $offset
    }
}

# ------------------------------------------------------------------------------
# Stages before a port register
# ------------------------------------------------------------------------------

# A register whose output reaches another's data input through buffers and
# inverters only is a stage before it, as in a synchronizer. A clock buffer
# put in front of a port register alone parts it from that stage: in D3 the
# core reset synchronizer's stages saw the clock 22 ps apart, and the hold of
# srst_stage_q to srst_q fell to +4.3 ps at FF. Such stages are moved onto the
# delayed clock net with the port register, so that the stages of one
# synchronizer share one clock branch.

# Instance that drives a net, or none
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Net at the input of a cell with one input
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Root port of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL" && $net ne ""} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set inst [net_driver $net]
        if {$inst eq ""} {
            break
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_clock_cell $inst]} {
            set net [input_net $inst]
        } else {
            break
        }
    }
    return ""
}

# The register that drives a register's data input through buffers and
# inverters only, or none
proc stage_before {register} {
    set data [$register findITerm D]
    if {$data eq "NULL"} {
        return ""
    }
    set net [$data getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL" && $net ne ""} {incr depth} {
        set inst [net_driver $net]
        if {$inst eq "" || [[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![is_clock_cell $inst]} {
            return ""
        }
        set net [input_net $inst]
    }
    return ""
}

# Clock pins of the stages before an ungated port register, stage after stage,
# that share its clock, are ungated and are no port register themselves
proc stages_before {iterm groups} {
    set register [$iterm getInst]
    if {![[$register getMaster] isSequential]} {
        return {}
    }
    set root   [clock_root $iterm]
    set stages {}
    for {set depth 0} {$depth < 4} {incr depth} {
        set register [stage_before $register]
        if {$register eq ""} {
            break
        }
        set clock [$register findITerm CLK]
        if {$clock eq "NULL" || [clock_root $clock] ne $root || [clock_gate_of $clock] ne ""
            || [dict exists $groups $clock] || [lsearch -exact $stages $clock] >= 0} {
            break
        }
        lappend stages $clock
    }
    return $stages
}

set port_stages [dict create]
dict for {iterm offset} $port_delays {
    dict set port_stages $iterm [stages_before $iterm $port_groups]
    foreach clock [dict get $port_stages $iterm] {
        puts [format "ECO stage %s/CLK on %s moves with %s" [[$clock getInst] getName] \
            [[$clock getNet] getName] [[$iterm getInst] getName]]
    }
}

if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && [dict size $port_delays] == 0} {
    puts [format "ECO: setup %.1f ps and hold %.1f ps are within the margins (%s and %s ps), no change" \
        $worst_setup $worst_hold $setup_margin $hold_margin]
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Pin positions of every net before the edit, to find the nets to route again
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
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set cell_count [dict size $masters]

global_route -start_incremental

set delay_cell [get_lib_cells */BUFx2_ASAP7_75t_R]
dict for {iterm offset} $port_delays {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [sta::db_to_sta_pin $iterm] \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name port_eco_delay -net_name port_eco_delay
    [$iterm getNet] setSigType CLOCK
    foreach clock [dict get $port_stages $iterm] {
        $clock disconnect
        $clock connect [$iterm getNet]
    }
}
puts "ECO: [dict size $port_delays] port register groups behind a clock buffer"

# A moved stage sees the clock later than before, so hold is repaired after
# the moves as well.
set stages_moved [llength [concat {*}[dict values $port_stages]]]
puts "ECO: $stages_moved stages moved with their port registers"
if {$worst_hold < $hold_margin || $stages_moved > 0} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}
if {$worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins were added, removed or moved lose their wires.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts [format "ECO: %d cells added, %d nets routed again" \
    [expr {[llength [$block getInsts]] - $cell_count}] $rerouted]

global_route -end_incremental

# ------------------------------------------------------------------------------
# Incremental detailed route and fill
# ------------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
if {$violations > 0} {
    utl::error FLW 910 "ECO: detailed routing left $violations violations ($drc_report)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

extract_all $::env(RESULTS_DIR)/5_4_eco_after.spef
report_slacks after

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
