# ==============================================================================
# place.tcl      port buffers and test nets after global placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Timing-driven placement may take the buffer off an input whose paths have
# slack to spare (rst_n), and every port must meet a buffer before logic.
# Such inputs get a buffer again, which later repairs are told to leave.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set clocks {clk mgmt_clk}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $clocks} {
        continue
    }
    set loads [$net getITerms]
    set logic 0
    foreach iterm $loads {
        if {![is_buffer [$iterm getInst]]} {
            incr logic
        }
    }
    # A buffer already in place is kept from the later repairs, which took
    # rst_n's away after this step in one run.
    if {$logic == 0} {
        foreach iterm $loads {
            [$iterm getInst] setDoNotTouch 1
        }
        continue
    }

    # Bus brackets are left out of the new names, which the parasitics writer
    # and the power check read back differently from the netlist.
    set base     [string map {[ _ ] {}} $name]
    set buffered [odb::dbNet_create $block "${base}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block $master "${base}_port_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "Port buffers: $name buffered again ([llength $loads] loads)"
}

# The output buffers are kept too. Hold repair once swapped two of them for
# HB1xp67 delay cells, whose 342 ps of slew at the slow corner broke the
# library's 320 ps limit at sign-off (run S9); with the buffers kept, a repair
# puts its cells in front of them.
set kept_outputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            [$iterm getInst] setDoNotTouch 1
            incr kept_outputs
        }
    }
}
puts "Port buffers: $kept_outputs output buffers kept"
global_connect

# ------------------------------------------------------------------------------
# Test nets
# ------------------------------------------------------------------------------

# Case analysis holds scan_mode and scan_en constant in the flow, so no repair
# looks at their nets, and sign-off found 0.63 ns of slew on them. They are
# repaired here with the case analysis lifted, which lasts for this step only
# because the next one reads the SDC afresh.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
