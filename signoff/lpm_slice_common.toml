# ------------------------------------------------------------------------------
# lpm_slice_common.toml        sign-off settings that both grades share
# ------------------------------------------------------------------------------

# Both grades sign off the one layout, which is built at the 1.5 GHz period.
patience = 3

[vars]
layout = "build/flow/results/asap7/lpm_slice/base"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/lpm_slice.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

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
# Faults
# ------------------------------------------------------------------------------

[[fault]]
name    = "scan_chain_cut"
build   = "sed -i -f tests/faults/scan_chain_cut.sed build/flow/results/asap7/lpm_slice/base/6_final.v"
command = "make -f scripts/checks.mk check-scan"
says    = "scan_shift: FAIL"
needs   = ["build/flow/results/asap7/lpm_slice/base/6_final.v", "build/platform/asap7/lib/NLDM/*"]

[[fault]]
name    = "port_state_unreset"
patch   = "tests/faults/port_state_unreset.patch"
build   = "make synth"
command = "make -f scripts/checks.mk check-reset-x"
says    = "reset_xcheck: FAIL an unknown control output"
needs   = ["build/synth/lpm_slice.v", "build/flow/results/asap7/lpm_slice/base/6_final.v", "build/platform/asap7/lib/NLDM/*"]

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
build   = "sed -i -f tests/faults/macro_gates_open.sed build/flow/results/asap7/lpm_slice/base/6_final.v"
command = "make -f scripts/checks.mk check-idle"
says    = "idle_ratio: FAIL ratio"
needs   = ["build/flow/results/asap7/lpm_slice/base/6_final.v", "build/flow/results/asap7/lpm_slice/base/6_final.def",
           "build/flow/results/asap7/lpm_slice/base/6_final.spef", "build/platform/asap7/lib/NLDM/*"]
release = true

[[fault]]
name    = "branch_gate_open"
build   = "sed -i -f tests/faults/branch_gate_open.sed build/flow/results/asap7/lpm_slice/base/6_final.v"
command = "make -f scripts/checks.mk check-idle"
says    = "idle_ratio: FAIL branch gate"
needs   = ["build/flow/results/asap7/lpm_slice/base/6_final.v", "build/flow/results/asap7/lpm_slice/base/6_final.def",
           "build/flow/results/asap7/lpm_slice/base/6_final.spef", "build/platform/asap7/lib/NLDM/*"]
release = true

[[fault]]
name    = "macro_flipped"
build   = "sed -i -f tests/faults/macro_flipped.sed build/flow/results/asap7/lpm_slice/base/6_final.def"
command = "make -f scripts/checks.mk check-floorplan"
says    = "check_floorplan: FAIL"
needs   = ["build/flow/results/asap7/lpm_slice/base/6_final.def", "build/flow/results/asap7/lpm_slice/base/3_place.def"]

[[fault]]
name    = "slvt_swapped"
build   = "sed -i -f tests/faults/slvt_swapped.sed build/flow/results/asap7/lpm_slice/base/6_final.v"
command = "make -f scripts/checks.mk check-slvt"
says    = "check_slvt: FAIL"
needs   = ["build/flow/results/asap7/lpm_slice/base/6_final.v"]

[[fault]]
name    = "withdrawn_in_view"
build   = "sed -i -f tests/faults/withdrawn_in_view.sed build/views/lpm_slice.v"
command = "make -f scripts/checks.mk check-withdrawn"
says    = "names fakeram7_256x256"
needs   = ["build/flow/results/asap7/lpm_slice/base/6_final.v", "build/flow/results/asap7/lpm_slice/base/6_final.gds",
           "build/synth/lpm_slice.v", "build/views/lpm_slice.v", "build/views/lpm_slice.gds"]

[[fault]]
name    = "port_clock_detour"
build   = "tclsh tests/faults/port_clock_detour.tcl build/flow/results/asap7/lpm_slice/base/6_final.spef"
command = "make -f scripts/checks.mk check-clocks"
says    = "check_clocks: FAIL"
needs   = ["build/flow/results/asap7/lpm_slice/base/6_final.def", "build/flow/results/asap7/lpm_slice/base/6_final.spef",
           "build/platform/asap7/lib/NLDM/*"]
release = true

[[fault]]
name    = "clock_pin_south"
build   = "sed -i -f tests/faults/clock_pin_south.sed build/views/lpm_slice.lef"
command = "make -f scripts/checks.mk check-views"
says    = "pin clk lies on the south edge"
needs   = ["build/views/*", "build/platform/asap7/lib/NLDM/*", "build/platform/asap7/lef/*"]
