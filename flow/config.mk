# ==============================================================================
# config.mk      layout settings of lpm_slice
# ==============================================================================

# The 512-entry part reads these settings after its own (config_512.mk), so
# each one that it sets before differs from the 768-entry part's.

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     ?= lpm_slice
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(PROJECT_ROOT)/build/platform/asap7

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/$(DESIGN_NAME).v
export SDC_FILE            ?= $(PROJECT_ROOT)/build/constraints/func_1500.sdc

# The tree step sources the SDC again once the clocks are propagated, and the
# flow has dropped SDC_FILE by then.
export LPM_SDC_FILE = $(SDC_FILE)

# The flow times the scan inputs in functional mode too, so that hold repair
# covers the path into the first flop of each chain (see constraints/func.sdc).
export LPM_FLOW_SCAN_PATHS = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER        = WC
export CORNERS       = slow fast

MATCH_MACRO    = fakeram7_64x256
NEXTHOP_MACRO ?= fakeram_256x64

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(MATCH_MACRO).lef \
                          $(PLATFORM_DIR)/lef/$(NEXTHOP_MACRO).lef
MACRO_LIBS              = $(PLATFORM_DIR)/lib/NLDM/$(MATCH_MACRO).lib \
                          $(PLATFORM_DIR)/lib/NLDM/$(NEXTHOP_MACRO).lib
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# The macros have a typical view only, which serves both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

export GDS_ALLOW_EMPTY = fakeram.*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline comes from the netlist's measured area (floorplan.tcl), unless a
# frozen DIE_AREA and CORE_AREA are given.
export LPM_UTILIZATION  = 56
export LPM_ASPECT       = 1.6

# Eight rows, and a whole number of M4 tracks, from die to core
export LPM_CORE_MARGIN  = 2.16

# Outline frozen at RTL freeze, as the script derived it from the measured
# area (specification, section 9.6)
export DIE_AREA  ?= 0 0 304.128 190.080
export CORE_AREA ?= 2.160 2.160 301.968 187.920

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# Banks back to back, and the width that the middle bank's channel takes
# from the outer two (um)
export LPM_BANK_LAYOUT ?= abutted
export LPM_MIDDLE_CHANNEL_EXTRA = 2.0

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Parasitics of the platform, with resistance on M8 and M9 and the clock on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Cells take about a tenth of the core beside the macros. At 0.60 they packed
# into the middle of each channel and global routing overflowed there; 0.45
# halved the overflow and gained 30 ps at the slow corner, and 0.35 gained no
# more.
export PLACE_DENSITY = 0.45

# A free site each side of every cell spreads the pins of the write-data
# selects, whose clusters held the last global-route overflow.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export LPM_PIN_POSITIONS            ?= $(FLOW_DIR)/pin_positions.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# Port buffers of real drive, not the smallest buffer, which with the delay
# cells freed for hold repair would be HB1xp67
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree's cells and its slew aim are options of the layout tool's tree
# builder, given as CTS_ARGS by the make include of the tools.

# Hold is repaired to 15 ps above zero (ps), because the macros' 55 ps of hold
# comes from a typical-only view and the repair sees estimated wires.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl
