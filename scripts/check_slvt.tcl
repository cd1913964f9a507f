# ==============================================================================
# check_slvt.tcl      SLVT share of the cells in a netlist
# ==============================================================================

# Environment: NETLIST (the final netlist). Runs in any Tcl shell.

set limit 25.0

if {![info exists ::env(NETLIST)] || ![file exists $::env(NETLIST)]} {
    puts "check_slvt: FAIL netlist not set or not found"
    exit 1
}

# Cell instances of the kit by threshold flavour
set counts [dict create R 0 L 0 SL 0]
set macros 0
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\w+_ASAP7_75t_(R|L|SL|SRAM)\s+\S} $line -> flavour]} {
        dict incr counts $flavour
    } elseif {[regexp {^\s*fakeram\w*\s+\S} $line]} {
        incr macros
    }
}
close $handle

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    puts "check_slvt: FAIL no cells of the kit found in $::env(NETLIST)"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set summary [format "SLVT %d of %d cells = %.1f%% (limit %.0f%%; RVT %d, LVT %d, %d macros apart)" \
    [dict get $counts SL] $cells $share $limit [dict get $counts R] [dict get $counts L] $macros]
if {$share > $limit} {
    puts "check_slvt: FAIL $summary"
    exit 1
}
puts "check_slvt: PASS $summary"
