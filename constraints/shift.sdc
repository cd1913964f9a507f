# ==============================================================================
# shift.sdc      scan shift mode constraints of lpm_slice (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks shift at 100 MHz. The functional core period comes from the
# grade's file (grade_1350.sdc or grade_1500.sdc).
if {![info exists core_period]} {
    error "shift.sdc: core_period is not set, read a grade's file first"
}
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds test mode high. scan_en stays free, because static timing passes
# no clock through a clock gate whose test enable is held at 1, and the
# registers behind the gates would go untimed.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while the chains shift. With the
# synchronizers bypassed in test mode a live reset would be a path into every
# register of both domains, which shift never exercises.
set_case_analysis 1 [get_ports {rst_n mgmt_rst_n}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they carry twice the cell margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival mgmt_clk]

# ------------------------------------------------------------------------------
# Core domain ports (clk)
# ------------------------------------------------------------------------------

set core_inputs [get_ports {key_valid key_addr* key_tag* scan_mode scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0    $core_inputs

set core_outputs [get_ports {key_ready result_*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ------------------------------------------------------------------------------
# Management domain ports (mgmt_clk)
# ------------------------------------------------------------------------------

set management_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set_input_delay {*}$management -max 2000 $management_inputs
set_input_delay {*}$management -min 0    $management_inputs

# scan_en drives the scan flops and clock gates of both domains, so it also
# has a budget against mgmt_clk, which times it into the management domain.
set_input_delay {*}$management -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$management -min 0    -add_delay [get_ports scan_en]

set management_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_output_delay {*}$management -max 2000 $management_outputs
set_output_delay {*}$management -min 0    $management_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and mgmt_clk
# ------------------------------------------------------------------------------

# scan_en is timed into each domain under that domain's own budget above.
# Under the other clock's budget it is a crossing, bounded to one shift cycle
# from the port, budget included.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks mgmt_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mgmt_clk] -through [get_ports scan_en] -to [get_clocks clk]

# No chain crosses the domains, so these are functional paths that shift does
# not use. They keep the functional bound of one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# The tester gives the two clocks no phase relation, so they have no hold check.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# No chain crosses the domains, so these are functional paths that shift does
# not use. They keep the functional bound of one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# The tester gives the two clocks no phase relation, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
