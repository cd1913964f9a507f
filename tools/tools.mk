# ==============================================================================
# tools.mk      synthesis, layout, simulation and equivalence commands
# ==============================================================================

SYNTH_EXE = /usr/local/bin/gatesyn
PNR_EXE   = /usr/local/bin/laypnr
SIM_EXE   = /usr/local/bin/poppy
EQUIV_EXE = /usr/local/bin/eqcheck

include flow/parts.mk

PLATFORM_DIR ?= build/platform/asap7
SYNTH_DIR    ?= build/synth$(PART_SUFFIX)

# The part's top, sources and macros come from its design description
# (flow/parts.mk).
RTL_FILES    = $(PART_FILES)
SYNTH_MACROS = $(PART_MACROS)

.PHONY: tools-check synth equivalence equivalence-routed simulation

# The four implementation tools must be installed
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	    test -x $$tool || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Clock tree builder
# ------------------------------------------------------------------------------

# Options of the layout tool's tree builder, given to the flow as CTS_ARGS,
# which replaces the flow's own tree options. Without -max_slew the builder
# sized the tree for 37.5 ps of slew at the registers at the slow corner (run
# F17), against the sign-off limit of 60 ps at the typical corner, and its
# ungated trunk took 64% of the idle power. An aim of 50 ps took the tree from
# 283 to 177 buffers and the idle ratio from 14.9% to 14.1% (run F19).
PNR_CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} -max_slew 50

# ------------------------------------------------------------------------------
# Platform copy
# ------------------------------------------------------------------------------

$(PLATFORM_DIR)/config.mk: flow/setup_platform.sh
	bash flow/setup_platform.sh

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(PART_TOP).v

SYNTH_SDC = $(CONSTRAINTS_BUILD)/func_$(LAYOUT_GRADE).sdc

$(SYNTH_DIR)/$(PART_TOP).v: tools/synth.tcl $(PART_DESIGN) $(RTL_FILES) $(SYNTH_SDC) $(PLATFORM_DIR)/config.mk
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_TOP=$(PART_TOP) SYNTH_FILES="$(RTL_FILES)" \
	    SYNTH_MACROS="$(SYNTH_MACROS)" $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/$(PART_TOP).log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/$(PART_TOP).log; exit 1; }
	grep -h -e 'FLOW-040' -e 'PROOF-001' $(SYNTH_DIR)/$(PART_TOP).log
	cat $(SYNTH_DIR)/$(PART_TOP).vt.rpt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with copies one folder below.
# The job files name the part's top and macros through @TOP@ and @MACROS@.
EQUIV_DIR  = build/eqcheck$(PART_SUFFIX)
define equiv_job
	awk -v top=$(PART_TOP) -v libdir="$$(realpath $(PLATFORM_DIR)/lib/NLDM)" -v macros="$(SYNTH_MACROS)" \
	    '/@MACROS@/ { count = split(macros, macro, " "); \
	                  for (i = 1; i <= count; i++) printf "  - '"'"'%s/%s.lib'"'"'\n", libdir, macro[i]; next } \
	     { gsub("@TOP@", top); gsub("@LIBDIR@", libdir); print }' $(1) > $(2)
endef

equivalence: $(SYNTH_DIR)/$(PART_TOP).v
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	cp $(SYNTH_DIR)/$(PART_TOP).v $(SYNTH_DIR)/$(PART_TOP).ref.v $(SYNTH_DIR)/$(PART_TOP).ref.v.boxes $(EQUIV_DIR)/synth/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	$(call equiv_job,tools/eqcheck/synth.yaml,$(EQUIV_DIR)/synth/job.yaml)
	cd "$$(realpath $(EQUIV_DIR)/synth)" && $(EQUIV_EXE) --config job.yaml

# A netlist with scan compares in functional mode, without the scan outputs.
ROUTED_NETLIST ?= build/flow$(PART_SUFFIX)/results/asap7/$(PART_TOP)/base/6_final.v
ROUTED_RTL     ?= $(RTL_FILES)
ROUTED_CASE    ?= routed

equivalence-routed: $(SYNTH_DIR)/$(PART_TOP).v
	rm -rf $(EQUIV_DIR)/$(ROUTED_CASE)
	mkdir -p $(EQUIV_DIR)/$(ROUTED_CASE)/in
	$(SYNTH_EXE) ref --top $(PART_TOP) --remove-port scan_out \
	    --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	    --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	    $(foreach macro,$(SYNTH_MACROS),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	    -o $(EQUIV_DIR)/$(ROUTED_CASE)/in/$(PART_TOP).ref.v $(ROUTED_RTL)
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/ or s/\bscan_out\s*,\s*//; s/^(\s*)output(.*)\bscan_out\s*;/$$1wire$$2scan_out;/m' \
	    $(ROUTED_NETLIST) > $(EQUIV_DIR)/$(ROUTED_CASE)/in/$(PART_TOP).v
	$(call equiv_job,tools/eqcheck/routed.yaml,$(EQUIV_DIR)/$(ROUTED_CASE)/job.yaml)
	cd "$$(realpath $(EQUIV_DIR)/$(ROUTED_CASE))" && $(EQUIV_EXE) --config job.yaml

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The testbench names its device by LPM_DUT, the part's top.
SIM_DIR     = build/sim$(PART_SUFFIX)
BENCH_FILES = $(filter %.sv %.v,$(shell sed -e 's://.*::' tb/bench.f))
SIM_RUNS    = workload updates full columns error core_reset core_clock_stop mgmt_reset random:1 random:2 miss miss_reset

simulation: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	for run in $(SIM_RUNS); do \
	    test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	    echo "poppy $(PART_TOP) $$test seed $$seed"; \
	    $(SIM_EXE) sim $(RTL_FILES) $(BENCH_FILES) --top lpm_slice_tb --timescale 1ns/1ps -D LPM_DUT=$(PART_TOP) --seed $$seed \
	        +test=$$test +seed=$$seed > $(SIM_DIR)/$$test.$$seed.log 2>&1 || { tail -20 $(SIM_DIR)/$$test.$$seed.log; exit 1; }; \
	    if grep -q 'BENCH FAIL' $(SIM_DIR)/$$test.$$seed.log || ! grep -q 'BENCH PASS' $(SIM_DIR)/$$test.$$seed.log; then \
	        tail -20 $(SIM_DIR)/$$test.$$seed.log; exit 1; \
	    fi; \
	done

# Netlist runs of the check scripts, from X and without timing. The scripts
# append the top module and then the sources and plusargs.
NETLIST_SIM = $(SIM_EXE) sim --threads 2 -nospecify --timescale 1ns/1ps --top
