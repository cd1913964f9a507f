# ==============================================================================
# window_power.tcl      typical cell power of the part over one window
# ==============================================================================

# Environment: PLATFORM_DIR, LAYOUT_DEF, LAYOUT_SPEF, SDC_FILE, ACTIVITY_VCD,
# PART_MACROS. Prints one line "POWER cell_mw N macro_mw N total_mw N".

foreach name {PLATFORM_DIR LAYOUT_DEF LAYOUT_SPEF SDC_FILE ACTIVITY_VCD} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "POWER FAIL $name not set or not found"
        exit 1
    }
}
if {![info exists ::env(PART_MACROS)] || ![llength $::env(PART_MACROS)]} {
    puts "POWER FAIL PART_MACROS not set"
    exit 1
}
set platform $::env(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------

foreach lef [concat [glob $platform/lef/asap7_tech_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] \
                 [lmap macro $::env(PART_MACROS) {format %s/lef/%s.lef $platform $macro}]] {
    read_lef $lef
}
foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(PART_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(LAYOUT_SPEF)

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

read_vcd -scope lpm_activity_window/bench/dut $::env(ACTIVITY_VCD)
set report_file $::env(ACTIVITY_VCD).power.rpt
report_power -digits 5 > $report_file

# Total and macro rows of the group table, in watts
set handle [open $report_file]
set report [read $handle]
close $handle
puts $report
foreach group {Macro Total} {
    if {![regexp -line "^\\s*$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> power($group)]} {
        puts "POWER FAIL no $group row in the power report"
        exit 1
    }
}
puts [format "POWER cell_mw %.4f macro_mw %.4f total_mw %.4f" \
    [expr {1e3 * ($power(Total) - $power(Macro))}] [expr {1e3 * $power(Macro)}] [expr {1e3 * $power(Total)}]]
