# ==============================================================================
# synth.tcl      gatesyn synthesis of one part of the slice at the SS corner
# ==============================================================================

# The part's top, source files and macros come from its design description,
# through SYNTH_TOP, SYNTH_FILES and SYNTH_MACROS (tools/tools.mk).
set top      $::env(SYNTH_TOP)
set platform build/platform/asap7
set out      build/synth
if {[info exists ::env(SYNTH_DIR)]} {
    set out $::env(SYNTH_DIR)
}
file mkdir $out

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT comes first: it sets the units (ps, fF) and alone holds the sequential
# cells, so every flop and clock gate is RVT. LVT and SLVT add logic only.
set libs $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    if {$vt eq "RVT"} {
        read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    }
}

# The SRAM views are typical only and in ns, so they are read last.
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $libs/$macro.lib
}

# The smallest drive strengths are barred as in the platform, to ease
# congestion. DFFHQx4 and the falling-edge flops have no scan equivalent, so
# only DFFHQN remains, which the layout swaps for SDFH. Scan flops come from
# the layout, and clock gates from the RTL alone, as none is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF*}

# ------------------------------------------------------------------------------
# Wire estimate
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Paths between registers get 5% more late derate than the layout uses, which
# leaves margin for what placement and repair lose at about 1% of area.
set_layout_estimate -figures {derate 0.05}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Files in compile order, as the design description lists them
foreach file $::env(SYNTH_FILES) {
    read_rtl -top $top $file
}

# Registers stay one to one with the RTL, in the same polarity, so that the
# sign-off RTL comparison and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Where the RTL knows a value at power-up because both arms of a choice agree,
# the gates are made to know it too, for four-state simulation of the netlist.
set_design_rules -needed_arms

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The layout grade's functional constraints, the grade's period file joined to
# func.sdc (constraints/grades.mk)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates of lpm_clock_gate stay, also where an enable is constant.
set_dont_touch [get_cells -hierarchical *.u_cell]

# The bypass selects of the reset synchronizers and of the port's view of the
# core reset stay as drawn in the RTL.
set_dont_touch [get_cells -hierarchical {*.u_bypass_invert *.u_arst_bypass *.u_srst_bypass}]
set_dont_touch [get_cells -hierarchical {*u_seen_bypass_invert *u_seen_bypass}]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v
write_reference -findings $out/$top.ref.findings $out/$top.ref.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                  > $out/$top.results.rpt
report_cell_usage -flat         > $out/$top.cells.rpt
report_design_area              > $out/$top.area.rpt
report_estimate -path_count 4   > $out/$top.estimate.rpt
report_checks -path_count 20    > $out/$top.timing.rpt
report_check_types -violators   > $out/$top.electrical.rpt

# Threshold voltage share by cell count
set count [dict create R 0 L 0 SL 0 macro 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr count $vt
    } else {
        dict incr count macro
    }
}
set total 0
foreach cells [dict values $count] {
    incr total $cells
}
set report [open $out/$top.vt.rpt w]
dict for {vt cells} $count {
    puts $report [format "%-6s %8d %6.1f%%" $vt $cells [expr {100.0 * $cells / $total}]]
}
puts $report [format "%-6s %8d" total $total]
close $report
