# ==============================================================================
# eco.mk      functional ECO 1 on the signed-off 1.1 layout
# ==============================================================================

ECO_DIR      = build/eco
ECO_SOURCE   = $(ECO_DIR)/src
ECO_VARIANT  = eco1
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/lpm_slice/$(ECO_VARIANT)
ECO_LOGS     = $(FLOW_WORK)/logs/asap7/lpm_slice/$(ECO_VARIANT)
ECO_REPORTS  = $(FLOW_WORK)/reports/asap7/lpm_slice/$(ECO_VARIANT)
ECO_PATCH    = $(ECO_DIR)/patch.tcl
ECO_SCRIPT  ?= $(FLOW_ROOT)/eco/eco.tcl
ECO_LIBS     = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
                   $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz))) \
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*.lib) \
               $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The flow's own ECO stage of 1.1 is the target eco (flow/flow.mk), so every
# target of ECO 1 has a name of its own.
.PHONY: eco-source eco-derive eco-layout eco-picture

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The RTL and the testbench of 1.1 stay as they are. Their patched copies are
# rebuilt in a scratch folder and copied over only where the content changed,
# so that synthesis and the layout see no new date without a new text.
eco-source:
	rm -rf $(ECO_DIR)/scratch
	mkdir -p $(ECO_DIR)/scratch $(ECO_SOURCE)
	cp -r rtl tb $(ECO_DIR)/scratch/
	cd $(ECO_DIR)/scratch && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO_DIR)/scratch && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	rsync -rc --delete $(ECO_DIR)/scratch/ $(ECO_SOURCE)/
	rm -rf $(ECO_DIR)/scratch


# ------------------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------------------

# The patch is written again only when its text changes.
eco-derive: eco-synth
	python3 eco/derive.py $(FLOW_RESULTS)/6_final.def $(ECO_DIR)/synth/lpm_slice.v $(ECO_LIBS) \
	    --tcl $(ECO_PATCH).new --report $(ECO_DIR)/derive.rpt
	cmp -s $(ECO_PATCH).new $(ECO_PATCH) || mv $(ECO_PATCH).new $(ECO_PATCH)
	rm -f $(ECO_PATCH).new
	sed -n '1,3p' $(ECO_DIR)/derive.rpt

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The start layout is the 1.1 flow's final database. The ECO writes the
# variant's filled database, and the flow's final report and GDS steps finish
# it as for 1.1.
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

eco-layout: eco-derive
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.def: eco/eco.tcl $(ECO_PATCH) $(FLOW_RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_start.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_PATCH=$(abspath $(ECO_PATCH)) > /dev/null || { tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	test -f $(ECO_RESULTS)/6_1_fill.odb
	grep '^ECO' $(ECO_LOGS)/6_0_eco.log
	cp $(ECO_RESULTS)/6_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_MAKE) do-6_final.sdc do-6_report do-gds
	test -f $(ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Sign-off of the 1.2 layout
# ------------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG = signoff/lpm_slice_eco1.toml

.PHONY: eco-bench eco-early eco-layout-check

eco-bench: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1-bench

eco-early:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(ECO_RESULTS)/6_final.def --out $(SIGNOFF_OUT)/eco1-early

eco-layout-check:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,frozen,placement,routing,slack,goals \
	    --out $(SIGNOFF_OUT)/eco1-layout

# ------------------------------------------------------------------------------
# Views and checks of the 1.2 layout
# ------------------------------------------------------------------------------

ECO_VIEWS = $(FLOW_ROOT)/build/eco/views

# The idle ratio of 1.2 is held to the target of 1.1, 10%.
ECO_CHECK_VARS = CHECK_RESULTS=$(ECO_RESULTS) CHECK_SYNTH=$(ECO_DIR)/synth/lpm_slice.v \
                 CHECK_PLACED=$(FLOW_RESULTS)/3_place.def CHECK_VIEWS=$(ECO_VIEWS) \
                 CHECK_WORK=build/checks-eco1 CHECK_BENCH=$(ECO_SOURCE)/tb CHECK_IDLE_BAR=10

.PHONY: eco-views eco-checks

eco-views: eco-layout
	$(MAKE) --no-print-directory views FLOW_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS)

eco-checks:
	$(MAKE) --no-print-directory -f scripts/checks.mk checks $(ECO_CHECK_VARS)

# Picture of the ECO region, the new cells highlighted
eco-picture:
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_RESULTS)/6_final.def FLOW_IMAGE=$(FLOW_ROOT)/runs/eco1_region.png \
	FLOW_PLATFORM=$(FLOW_PLATFORM) ECO_CELLS=$(ECO_REPORTS)/eco_cells.txt \
	openroad -gui -exit $(FLOW_ROOT)/eco/picture.tcl > $(ECO_LOGS)/picture.log 2>&1
	grep '^ECO picture' $(ECO_LOGS)/picture.log
	convert $(FLOW_ROOT)/runs/eco1_region.png -strip +dither -colors 64 PNG8:$(FLOW_ROOT)/runs/eco1_region.png
