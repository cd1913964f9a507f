# ==============================================================================
# flow.mk      floorplan to routed layout of either part
# ==============================================================================

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(FLOW_ROOT)/flow/parts.mk

FLOW_WORK     ?= $(FLOW_ROOT)/build/flow$(PART_SUFFIX)
FLOW_CONFIG   ?= $(FLOW_ROOT)/flow/config$(PART_SUFFIX).mk
FLOW_NETLIST  ?= $(FLOW_ROOT)/build/synth$(PART_SUFFIX)/$(PART_TOP).v
FLOW_SDC      ?= $(CONSTRAINTS_BUILD)/func_$(LAYOUT_GRADE).sdc
FLOW_PLATFORM ?= $(FLOW_ROOT)/build/platform/asap7
FLOW_THREADS  ?= 8
FLOW_CPUS     ?= 0-7

FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/$(PART_TOP)/base
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/$(PART_TOP)/base
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/$(PART_TOP)/base

# ------------------------------------------------------------------------------
# Flow call
# ------------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and the HB delay cells are freed for hold repair.
FLOW_DONT_USE = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* *xp5_ASAP7* \
                INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* NAND4xp75* NOR4xp75* \
                DFFHQx4* SDF* ICG*

# The netlist and SDC are copied in by the rules below, so the flow is told
# that they are current and never runs synthesis.
FLOW_MAKE = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) \
            PLATFORM_DIR=$(FLOW_PLATFORM) \
            WORK_HOME=$(FLOW_WORK) \
            OPENROAD_EXE=$(PNR_EXE) \
            NUM_CORES=$(FLOW_THREADS) \
            SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
            SDC_FILE=$(FLOW_SDC) \
            DONT_USE_CELLS="$(FLOW_DONT_USE)" \
            CTS_ARGS='$(PNR_CTS_ARGS)' \
            -o $(FLOW_RESULTS)/1_2_yosys.v \
            -o $(FLOW_RESULTS)/1_2_yosys.sdc

define flow_def
	printf 'read_db %s\nwrite_def %s\n' $(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1).def \
	    > $(FLOW_WORK)/write_$(1).tcl
	$(PNR_EXE) -exit $(FLOW_WORK)/write_$(1).tcl > $(FLOW_LOGS)/write_$(1)_def.log 2>&1
endef

.PHONY: flow-check floorplan place cts grt route eco final picture readme-picture floorplan-picture congestion clean-flow

flow-check:
	@test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -f $(FLOW_NETLIST) || { echo "flow: $(FLOW_NETLIST) not found"; exit 1; }

# The flow call treats these two as old, so a new netlist or SDC would not
# rebuild the stages after them: those are removed here instead. Each is
# copied only when its content differs, so that a rebuilt but equal netlist
# keeps the layout.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) FORCE
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	if ! cmp -s $< $@; then rm -f $(FLOW_RESULTS)/[1-6]_*; cp $< $@; fi

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.v FORCE
	if ! cmp -s $< $@; then \
	    rm -f $(filter-out $(FLOW_RESULTS)/1_2_yosys.v,$(wildcard $(FLOW_RESULTS)/[1-6]_*)); \
	    cp $< $@; \
	fi

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# The flow compares stage results by date alone, so each stage's own scripts
# are hashed, and a stage whose scripts changed is removed with those after it.
# The tree step's hash also takes the tree builder's options (tools/tools.mk).
FLOW_FLOORPLAN_INPUTS = $(sort config.mk $(notdir $(FLOW_CONFIG))) floorplan.tcl scan_swap.tcl pdn.tcl parasitics.tcl fastroute.tcl
FLOW_PLACE_INPUTS     = pins.tcl pin_positions$(PART_SUFFIX).tcl place.tcl scan_stitch.tcl
FLOW_CTS_INPUTS       = cts.tcl clock_procs.tcl
FLOW_GRT_INPUTS       = grt.tcl
FLOW_ECO_INPUTS       = eco.tcl clock_procs.tcl

define flow_inputs
	mkdir -p $(FLOW_RESULTS)
	sum=$$(cd $(dir $(FLOW_CONFIG)) && { cat $(2); echo '$(4)'; } | sha256sum | cut -c1-16); \
	if [ "$$(cat $(FLOW_RESULTS)/$(1).inputs 2>/dev/null)" != "$$sum" ]; then \
	    rm -f $(addprefix $(FLOW_RESULTS)/,$(3)); \
	    echo $$sum > $(FLOW_RESULTS)/$(1).inputs; \
	fi
endef

floorplan: flow-check $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call flow_inputs,floorplan,$(FLOW_FLOORPLAN_INPUTS),[2-6]_*)
	$(FLOW_MAKE) floorplan
	$(call flow_def,2_floorplan)

place: floorplan
	$(call flow_inputs,place,$(FLOW_PLACE_INPUTS),[3-6]_*)
	$(FLOW_MAKE) place
	$(call flow_def,3_place)

cts: place
	$(call flow_inputs,cts,$(FLOW_CTS_INPUTS),[4-6]_*,$(PNR_CTS_ARGS))
	$(FLOW_MAKE) cts
	$(call flow_def,4_cts)

grt: cts
	$(call flow_inputs,grt,$(FLOW_GRT_INPUTS),5_* 6_*)
	$(FLOW_MAKE) grt
	$(call flow_def,5_1_grt)

route: grt
	$(FLOW_MAKE) route
	$(call flow_def,5_route)

# ECO on the routed database. Its result replaces the routed database, so the
# fill and final stages start from it; 5_3_fillcell.odb keeps the one before.
FLOW_ECO = $(FLOW_RESULTS)/5_4_eco.odb

eco: route
	$(call flow_inputs,eco,$(FLOW_ECO_INPUTS),5_4_eco.odb 6_*)
	if [ ! -f $(FLOW_ECO) ] || [ $(FLOW_RESULTS)/5_3_fillcell.odb -nt $(FLOW_ECO) ]; then \
	    rm -f $(FLOW_ECO); \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	        || { tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1; }; \
	    test -f $(FLOW_ECO); \
	    cp $(FLOW_ECO) $(FLOW_RESULTS)/5_route.odb; \
	fi

final: eco
	$(FLOW_MAKE) finish

# Picture of the last stage that has a DEF
picture:
	def=$$(ls -t $(FLOW_RESULTS)/*.def | head -1); \
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$$def FLOW_IMAGE=$(FLOW_REPORTS)/layout.png \
	FLOW_PLATFORM=$(FLOW_PLATFORM) \
	openroad -exit $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

# The small picture of the README, from the final layout
readme-picture:
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$(FLOW_ROOT)/runs/layout$(PART_SUFFIX).png \
	FLOW_IMAGE_WIDTH=800 FLOW_PLATFORM=$(FLOW_PLATFORM) \
	openroad -gui -exit $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_LOGS)/readme_picture.log 2>&1

# Labelled floorplan picture of the README, from the final layout
floorplan-picture:
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$(FLOW_ROOT)/doc/floorplan$(PART_SUFFIX).png \
	FLOW_PLATFORM=$(FLOW_PLATFORM) \
	openroad -gui -exit $(FLOW_ROOT)/flow/floorplan_picture.tcl > $(FLOW_LOGS)/floorplan_picture.log 2>&1

# Global-route congestion by layer, tiled with the horizontal layers on top
CONGESTION_IMAGES = $(FLOW_REPORTS)/congestion

congestion: grt
	rm -f $(FLOW_REPORTS)/congestion_gcells.txt $(FLOW_REPORTS)/congestion_hotspots.rpt $(CONGESTION_IMAGES)*.png
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion > /dev/null
	grep -q '^Congestion: .* written' $(FLOW_LOGS)/congestion.log || { tail -20 $(FLOW_LOGS)/congestion.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/5_1_grt.def FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_IMAGE_WIDTH=480 \
	CONGESTION_TABLE=$(FLOW_REPORTS)/congestion_gcells.txt CONGESTION_IMAGES=$(CONGESTION_IMAGES) \
	openroad -gui -exit $(FLOW_ROOT)/flow/congestion.tcl > $(FLOW_LOGS)/congestion_picture.log 2>&1
	montage -font DejaVu-Sans -pointsize 16 $(foreach layer,M2 M4 M6 M3 M5 M7,-label $(layer) $(CONGESTION_IMAGES)_$(layer).png) \
	    -tile 3x2 -geometry +4+4 PNG24:- | convert - -strip +dither -colors 96 PNG8:$(CONGESTION_IMAGES).png

clean-flow:
	rm -rf $(FLOW_WORK)
