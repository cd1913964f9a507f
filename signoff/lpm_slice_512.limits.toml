# ------------------------------------------------------------------------------
# lpm_slice_512.limits.toml    targets of the 512-entry LPM slice
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 23000                   # twice the estimate of 11,500 synthesized cells at 512 entries

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock, 1.35 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.740
uncertainty_ns = [0.010, 0.022]

# Management clock of the register port, asynchronous to the core
[[timing.clock]]
name           = ["mgmt_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.022]

# Every clock during scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.022]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Key link from the header parser, which abuts the north edge
[[timing.port]]
name      = ["key_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Result link to the next-hop resolver, which abuts the north edge
[[timing.port]]
name      = ["result_*"]
modes     = ["func"]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Register port on the management clock
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Clocks, resets and test ports in functional mode
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port during scan shift, 20% of the shift period each way
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_128x64 = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Bench figures
# ------------------------------------------------------------------------------

# One key per cycle, 1.35 G lookups/s at the core clock
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 1000

# Key to result without contention
[[goal]]
figure = "bench_max_latency_cycles"
max    = 9

# Lookup hold-off of one entry write
[[goal]]
figure = "bench_max_holdoff_cycles"
max    = 600

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at the derivative's freeze: 1.6:1 at 56% of its first placement, 252.288 x 157.680 um
[[goal]]
figure = "die_area_um2"
max    = 39781
