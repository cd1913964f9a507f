# ------------------------------------------------------------------------------
# lpm_slice_eco1.toml        sign-off configuration of release 1.2 (ECO 1)
# ------------------------------------------------------------------------------

include = "signoff/lpm_slice.limits.toml"
design  = "eco/design.json"
patience = 3

[vars]
start  = "build/flow/results/asap7/lpm_slice/base"
layout = "build/flow/results/asap7/lpm_slice/eco1"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/eco/synth/lpm_slice.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

[[extra_bench]]
top       = "lpm_result_hold_tb"
files     = ["tests/bench/lpm_result_hold_tb.sv"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.arst_q", "u_core_reset.arst_stage_q"]
reason = "the core reset enters the core through its reset synchronizer, which asserts at once and releases on clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["lock_passed_q"]
to     = ["u_core_reset_seen.arst_q", "u_core_reset_seen.arst_stage_q"]
reason = "the port's view of the core reset is cleared at once by the core's lock flop and released on mgmt_clk through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["mgmt_rst_n"]
to     = ["u_mgmt_reset.arst_q", "u_mgmt_reset.arst_stage_q"]
reason = "the management reset enters through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.command_request", "u_reg_port.core_reset_q", "u_core_reset_seen.srst_q", "u_update.core_busy", "u_update.core_done", "u_update.core_tag"]
reason = "request, CORE_RESET and the port's view of the core reset into the core, busy, done and the done tag back, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.command_opcode", "u_reg_port.command_prefix", "u_reg_port.command_length", "u_reg_port.command_entry", "u_reg_port.command_pointer", "u_reg_port.command_tag"]
reason = "the command is held from launch until the request falls, and the core copies it only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_update.core_status", "u_update.core_entry", "u_update.core_valid", "u_update.core_pointer"]
reason = "the results are held while done is high, and the port loads them only when the synchronized done rises with the matching tag"

# ------------------------------------------------------------------------------
# Start layout and ECO targets
# ------------------------------------------------------------------------------

# Ports, pins, outline, placement and clock tree of the signed-off 1.1 layout
# stay as they are. The exceptions are the miss pointer's flops, new sinks of
# the north branch, and their new clock gate. Filler is removed around the
# new cells and placed again, which the placement check allows.
[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_update.miss_pointer*", "u_update.u_miss_gate.u_cell"]
reason = "the miss pointer's 16 scan flops are new sinks of the north branch, clocked by their own new gate"

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

[[fault]]
name  = "miss_gate_unreset"
patch = "tests/faults/miss_gate_unreset.patch"
fails = "bench"
