# ==============================================================================
# grt.tcl      full global route after the repairs
# ==============================================================================

# The repairs of the global-route step end with incremental routes, which do
# not negotiate congestion again, and left 30 to 150 overflowed edges around
# their new buffers. A full route with the repaired netlist clears most of
# them. Detailed routing then follows these guides.
set report_file $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report_file
global_route -congestion_iterations 30 -verbose -congestion_report_file $report_file
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# The router writes its congestion report only when some gcell edge is over
# capacity, with one entry for each such edge.
if {[file exists $report_file]} {
    set report [open $report_file]
    set overflow [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "Global route: $overflow gcell edges over capacity after the full route"
} else {
    puts "Global route: 0 gcell edges over capacity after the full route (no congestion report written)"
}
