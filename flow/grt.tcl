# ==============================================================================
# grt.tcl      full global route after the repairs
# ==============================================================================

# The repairs of the global-route step end with incremental routes, which do
# not negotiate congestion again, and left 30 to 150 overflowed edges around
# their new buffers. A full route with the repaired netlist clears most of
# them. Detailed routing then follows these guides.
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

set report [open $::env(REPORTS_DIR)/congestion_final.rpt]
set overflow [regexp -all -line {^violation type:} [read $report]]
close $report
puts "Global route: $overflow gcell edges over capacity after the full route"
