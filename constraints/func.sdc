# ==============================================================================
# func.sdc      functional mode constraints of lpm_slice (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock
if {![info exists core_period]} {
    error "func.sdc: core_period is not set, read a grade's file first"
}
create_clock -name clk -period $core_period [get_ports clk]

# Management clock, asynchronous to the core
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation holds both test controls low
set_case_analysis 0 [get_ports {scan_mode scan_en}]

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
set_load  5 [all_outputs]
set_load 10 [get_ports {reg_ack reg_rdata*}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival mgmt_clk]

# ------------------------------------------------------------------------------
# Key link (clk)
# ------------------------------------------------------------------------------

set key_inputs [get_ports {key_valid key_addr* key_tag*}]
set_input_delay {*}$core -max 330 $key_inputs
set_input_delay {*}$core -min 0   $key_inputs

set_output_delay {*}$core -max 300 [get_ports key_ready]
set_output_delay {*}$core -min 0   [get_ports key_ready]

# ------------------------------------------------------------------------------
# Result link (clk)
# ------------------------------------------------------------------------------

set result_outputs [get_ports result_*]
set_output_delay {*}$core -max 300 $result_outputs
set_output_delay {*}$core -min 0   $result_outputs

# ------------------------------------------------------------------------------
# Register port (mgmt_clk)
# ------------------------------------------------------------------------------

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$management -max 2000 $register_inputs
set_input_delay {*}$management -min 0    $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$management -max 2000 $register_outputs
set_output_delay {*}$management -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chains carry no data in this mode, and the scan inputs are held at 0 in
# functional operation. The layout flow reads this file with
# LPM_FLOW_SCAN_PATHS set, and then times the scan inputs from the whole cycle
# instead, so that its hold repair also covers the first flop of each chain,
# which only shift mode uses. With the inputs held there, sign-off found
# scan_in[0] 57 ps short of hold in shift.
if {[info exists ::env(LPM_FLOW_SCAN_PATHS)]} {
    set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay {*}$core -max 0 $core_scan_in
    set_input_delay {*}$core -min 0 $core_scan_in
    set_input_delay {*}$management -max 0 [get_ports {scan_in[7]}]
    set_input_delay {*}$management -min 0 [get_ports {scan_in[7]}]
} else {
    set_case_analysis 0 [get_ports scan_in*]
}

# scan_out is gated by scan_mode at each chain's end, so it is held at 0 in
# this mode and needs no budget.

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n reaches only the clear pins of the core reset synchronizer here, as
# its scan bypass is off. Its travel there is bounded to one core cycle. The
# port's view of the core reset is cleared by the core's lock flop, a clk
# path into mgmt_clk that the bound between the clocks below covers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
# rst_n has no phase relation to either clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# mgmt_rst_n reaches only the clear pins of the management reset synchronizer
# here. Its travel there is bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports mgmt_rst_n] -to [all_registers -async_pins]
# mgmt_rst_n has no phase relation to mgmt_clk, so it has no hold check.
set_false_path -hold -from [get_ports mgmt_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and mgmt_clk
# ------------------------------------------------------------------------------

# Command registers are held while the request level crosses through a
# two-flop synchronizer, so their skew is bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# Results and status are held while done crosses through a two-flop
# synchronizer, so their skew is bounded to one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
