# ==============================================================================
# config_512.mk      layout settings of lpm_slice_512
# ==============================================================================

# Settings that differ from the 768-entry part, whose file follows.

FLOW_DIR_512 := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = lpm_slice_512

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

# Built and repaired at the product clock, 0.740 ns, the part's only grade
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_DIR_512)/..)/build/synth_512/lpm_slice_512.v
export SDC_FILE            ?= $(abspath $(FLOW_DIR_512)/..)/build/constraints/func_1350.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

NEXTHOP_MACRO = fakeram7_128x64

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline measured at the first placement and frozen there. The first
# floorplan, sized from the synthesized netlist's 1,675 um2 of cells, gave
# 57.07% at its placement (2,064.5 um2 with scan flops and port buffers); the
# outline is sized from that placement at 56% (specification, section 15.4).
export LPM_OUTLINE_CELL_AREA = 2064.5
export DIE_AREA  = 0 0 252.288 157.680
export CORE_AREA = 2.160 2.160 250.128 155.520

# Each bank is flush with its own side edge, and the spine between the banks
# holds the shared logic and the next-hop macro.
export LPM_BANK_LAYOUT = spine
export LPM_CHANNEL     = 33.44
export LPM_SPINE_MIN   = 21.0

# Height of the register port's region at the south end of the spine (um)
export LPM_PORT_REGION_HEIGHT = 30.0

export LPM_PIN_POSITIONS = $(FLOW_DIR_512)/pin_positions_512.tcl

include $(FLOW_DIR_512)/config.mk
