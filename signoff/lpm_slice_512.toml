# ------------------------------------------------------------------------------
# lpm_slice_512.toml    sign-off of the 512-entry part at 1.35 GHz
# ------------------------------------------------------------------------------

include = ["signoff/lpm_slice_512.limits.toml"]
design  = "design_512.json"

# The derivative's layout is built at its one clock, 0.740 ns. Its netlist is
# flat under lpm_slice_512, so the names below carry the slice instance.
patience = 3

[vars]
layout = "build/flow_512/results/asap7/lpm_slice_512/base"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade_1350.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1350.sdc", "constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/synth_512/lpm_slice_512.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

[[extra_bench]]
top       = "lpm_result_hold_tb"
files     = ["tests/bench/lpm_result_hold_tb.sv"]
timescale = "1ns/1ps"
defines   = { LPM_DUT = "lpm_slice_512" }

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
to     = ["u_slice.u_core_reset.arst_q", "u_slice.u_core_reset.arst_stage_q"]
reason = "the core reset enters the core through its reset synchronizer, which asserts at once and releases on clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_slice.lock_passed_q"]
to     = ["u_slice.u_core_reset_seen.arst_q", "u_slice.u_core_reset_seen.arst_stage_q"]
reason = "the port's view of the core reset is cleared at once by the core's lock flop and released on mgmt_clk through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["mgmt_rst_n"]
to     = ["u_slice.u_mgmt_reset.arst_q", "u_slice.u_mgmt_reset.arst_stage_q"]
reason = "the management reset enters through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slice.u_reg_port.command_request", "u_slice.u_reg_port.core_reset_q", "u_slice.u_core_reset_seen.srst_q", "u_slice.u_update.core_busy", "u_slice.u_update.core_done", "u_slice.u_update.core_tag"]
reason = "request, CORE_RESET and the port's view of the core reset into the core, busy, done and the done tag back, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_slice.u_reg_port.command_opcode", "u_slice.u_reg_port.command_prefix", "u_slice.u_reg_port.command_length", "u_slice.u_reg_port.command_entry", "u_slice.u_reg_port.command_pointer", "u_slice.u_reg_port.command_tag"]
reason = "the command is held from launch until the request falls, and the core copies it only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_slice.u_update.core_status", "u_slice.u_update.core_entry", "u_slice.u_update.core_valid", "u_slice.u_update.core_pointer"]
reason = "the results are held while done is high, and the port loads them only when the synchronized done rises with the matching tag"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

[[fault]]
name    = "scan_chain_cut"
build   = "sed -i -f tests/faults/scan_chain_cut.sed build/flow_512/results/asap7/lpm_slice_512/base/6_final.v"
command = "make -f scripts/checks.mk check-scan PART=512"
says    = "scan_shift: FAIL"
needs   = ["build/flow_512/results/asap7/lpm_slice_512/base/6_final.v", "build/platform/asap7/lib/NLDM/*"]

[[fault]]
name    = "port_state_unreset"
patch   = "tests/faults/port_state_unreset.patch"
build   = "make synth PART=512"
command = "make -f scripts/checks.mk check-reset-x PART=512"
says    = "reset_xcheck: FAIL an unknown control output"
needs   = ["build/synth_512/lpm_slice_512.v", "build/flow_512/results/asap7/lpm_slice_512/base/6_final.v", "build/platform/asap7/lib/NLDM/*"]

[[fault]]
name  = "update_gate_unreset"
patch = "tests/faults/update_gate_unreset.patch"
fails = "bench"

[[fault]]
name  = "branch_term_removed"
patch = "tests/faults/branch_term_removed.patch"
fails = "bench"

[[fault]]
name  = "miss_gate_unreset"
patch = "tests/faults/miss_gate_unreset.patch"
fails = "bench"

[[fault]]
name    = "macro_gates_open"
build   = "sed -i -f tests/faults/macro_gates_open.sed build/flow_512/results/asap7/lpm_slice_512/base/6_final.v"
command = "make -f scripts/checks.mk check-idle PART=512"
says    = "idle_ratio: FAIL ratio"
needs   = ["build/flow_512/results/asap7/lpm_slice_512/base/6_final.v", "build/flow_512/results/asap7/lpm_slice_512/base/6_final.def",
           "build/flow_512/results/asap7/lpm_slice_512/base/6_final.spef", "build/platform/asap7/lib/NLDM/*"]
release = true

[[fault]]
name    = "branch_gate_open"
build   = "sed -i -f tests/faults/branch_gate_open.sed build/flow_512/results/asap7/lpm_slice_512/base/6_final.v"
command = "make -f scripts/checks.mk check-idle PART=512"
says    = "idle_ratio: FAIL branch gate"
needs   = ["build/flow_512/results/asap7/lpm_slice_512/base/6_final.v", "build/flow_512/results/asap7/lpm_slice_512/base/6_final.def",
           "build/flow_512/results/asap7/lpm_slice_512/base/6_final.spef", "build/platform/asap7/lib/NLDM/*"]
release = true

[[fault]]
name    = "macro_flipped"
build   = "sed -i -f tests/faults/macro_flipped.sed build/flow_512/results/asap7/lpm_slice_512/base/6_final.def"
command = "make -f scripts/checks.mk check-floorplan PART=512"
says    = "check_floorplan: FAIL"
needs   = ["build/flow_512/results/asap7/lpm_slice_512/base/6_final.def", "build/flow_512/results/asap7/lpm_slice_512/base/3_place.def"]

[[fault]]
name    = "slvt_swapped"
build   = "sed -i -f tests/faults/slvt_swapped.sed build/flow_512/results/asap7/lpm_slice_512/base/6_final.v"
command = "make -f scripts/checks.mk check-slvt PART=512"
says    = "check_slvt: FAIL"
needs   = ["build/flow_512/results/asap7/lpm_slice_512/base/6_final.v"]

[[fault]]
name    = "withdrawn_in_view"
build   = "sed -i -f tests/faults/withdrawn_in_view.sed build/views_512/lpm_slice_512.v"
command = "make -f scripts/checks.mk check-withdrawn PART=512"
says    = "names fakeram7_256x256"
needs   = ["build/flow_512/results/asap7/lpm_slice_512/base/6_final.v", "build/flow_512/results/asap7/lpm_slice_512/base/6_final.gds",
           "build/synth_512/lpm_slice_512.v", "build/views_512/*"]

[[fault]]
name    = "port_clock_detour"
build   = "tclsh tests/faults/port_clock_detour.tcl build/flow_512/results/asap7/lpm_slice_512/base/6_final.spef"
command = "make -f scripts/checks.mk check-clocks PART=512"
says    = "check_clocks: FAIL"
needs   = ["build/flow_512/results/asap7/lpm_slice_512/base/6_final.def", "build/flow_512/results/asap7/lpm_slice_512/base/6_final.spef",
           "build/platform/asap7/lib/NLDM/*"]
release = true

[[fault]]
name    = "clock_pin_south"
build   = "sed -i -f tests/faults/clock_pin_south.sed build/views_512/lpm_slice_512.lef"
command = "make -f scripts/checks.mk check-views PART=512"
says    = "pin clk lies on the south edge"
needs   = ["build/views_512/*", "build/platform/asap7/lib/NLDM/*", "build/platform/asap7/lef/*"]
