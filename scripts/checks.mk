# ==============================================================================
# checks.mk      the project's own layout, scan, reset and power checks
# ==============================================================================

include constraints/grades.mk
ifndef SIM_EXE
include tools/tools.mk
endif

.DEFAULT_GOAL := checks

CHECK_RESULTS  ?= build/flow/results/asap7/lpm_slice/base
CHECK_PLATFORM ?= build/platform/asap7
CHECK_GRADE    ?= 1350
CHECK_WORK     ?= build/checks/$(CHECK_GRADE)
CHECK_NETLIST  ?= $(CHECK_RESULTS)/6_final.v
CHECK_DEF      ?= $(CHECK_RESULTS)/6_final.def
CHECK_SPEF     ?= $(CHECK_RESULTS)/6_final.spef
CHECK_GDS      ?= $(CHECK_RESULTS)/6_final.gds
CHECK_SYNTH    ?= $(SYNTH_DIR)/lpm_slice.v
CHECK_PLACED   ?= $(CHECK_RESULTS)/3_place.def
CHECK_BENCH    ?= tb
CHECK_IDLE_BAR ?= 10

# Checks whose result depends on the core clock run at each grade's period.
CHECK_SDC       = $(CONSTRAINTS_BUILD)/func_$(CHECK_GRADE).sdc
CHECK_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/grade_$(CHECK_GRADE).sdc)

OPENROAD     = openroad -no_splash -exit
LAYOUT_ENV   = PLATFORM_DIR=$(CHECK_PLATFORM) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF)
SCRIPT_ENV   = NETLIST_SIM="$(NETLIST_SIM)" CHECK_WORK=$(CHECK_WORK) PLATFORM_DIR=$(CHECK_PLATFORM)

.PHONY: checks checks-selftest check-floorplan check-slvt check-clocks check-scan check-reset-x \
        check-idle check-withdrawn check-views compare-views compare-sessions

# ------------------------------------------------------------------------------
# Checks of the current layout
# ------------------------------------------------------------------------------

# Each check runs to its end even when an earlier one fails. The clock,
# idle and view checks run once for each grade.
CHECKS       = check-floorplan check-slvt check-scan check-reset-x check-withdrawn
GRADE_CHECKS = check-clocks check-idle check-views

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory -f scripts/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	for grade in $(GRADES); do \
	    for check in $(GRADE_CHECKS); do \
	        $(MAKE) --no-print-directory -f scripts/checks.mk $$check CHECK_GRADE=$$grade \
	            || failed="$$failed $$check:$$grade"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS"

check-floorplan:
	mkdir -p $(CHECK_WORK)
	$(LAYOUT_ENV) PLACED_DEF=$(CHECK_PLACED) FLOW_CONFIG=flow/config.mk PIN_POSITIONS=flow/pin_positions.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING ODB' \
	    | tee $(CHECK_WORK)/floorplan.log | grep -e '^FAIL' -e '^check_floorplan' ; \
	grep -q '^check_floorplan: PASS' $(CHECK_WORK)/floorplan.log

check-slvt:
	NETLIST=$(CHECK_NETLIST) tclsh scripts/check_slvt.tcl

check-clocks: $(CHECK_SDC)
	mkdir -p $(CHECK_WORK)
	@echo "check_clocks: core clock period $(CHECK_PERIOD_NS) ns, grade $(CHECK_GRADE)"
	$(LAYOUT_ENV) SDC_FILE=$(CHECK_SDC) $(OPENROAD) scripts/check_clocks.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(CHECK_WORK)/clocks.log | grep -v '^CLOCKS' ; \
	grep -q '^check_clocks: PASS' $(CHECK_WORK)/clocks.log

check-scan:
	$(SCRIPT_ENV) scripts/scan_shift $(CHECK_NETLIST)

check-reset-x:
	$(SCRIPT_ENV) scripts/reset_xcheck $(CHECK_SYNTH) $(CHECK_NETLIST)

check-idle: $(CHECK_SDC)
	$(SCRIPT_ENV) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) BENCH_DIR=$(CHECK_BENCH) IDLE_LIMIT=$(CHECK_IDLE_BAR) \
	    IDLE_SDC=$(CHECK_SDC) IDLE_PERIOD_NS=$(CHECK_PERIOD_NS) \
	    scripts/idle_ratio $(CHECK_NETLIST)

# The hand-off views are checked too, once make views has written them.
CHECK_VIEWS ?= build/views

check-withdrawn:
	bash scripts/check_withdrawn.sh $(CHECK_NETLIST) $(CHECK_SYNTH) $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef \
	    $(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(CHECK_GDS) \
	    $(CHECK_VIEWS)/lpm_slice.v $(CHECK_VIEWS)/lpm_slice.lef $(CHECK_VIEWS)/lpm_slice.gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_CHECK_ENV = PLATFORM_DIR=$(CHECK_PLATFORM) VIEWS_DIR=$(CHECK_VIEWS) CHECK_WORK=$(CHECK_WORK) VIEW_GRADE=$(CHECK_GRADE)

check-views:
	mkdir -p $(CHECK_WORK)
	$(VIEW_CHECK_ENV) tclsh scripts/check_views.tcl 2>&1 | tee $(CHECK_WORK)/views.log | grep -e '^FAIL' -e '^check_views' ; \
	grep -q '^check_views: PASS' $(CHECK_WORK)/views.log

# Each session times one design, constraint set and corner. The plain
# constraints are compared with the originals on the flat block, which is
# read from the final DEF as sign-off reads it, and the timing models with
# the flat block under the plain constraints.
COMPARE_WORK      = $(CHECK_WORK)/compare
COMPARE_JOBS     ?= 3
COMPARE_TOLERANCE = 5
COMPARE_SESSIONS  = $(foreach corner,SS TT FF,$(foreach mode,func shift,flat_original_$(mode)_$(corner) \
                    flat_plain_$(mode)_$(corner)) model_plain_func_$(corner))

compare-views: $(CONSTRAINTS_BUILD)/func_$(CHECK_GRADE).sdc $(CONSTRAINTS_BUILD)/shift_$(CHECK_GRADE).sdc
	rm -rf $(COMPARE_WORK)
	mkdir -p $(COMPARE_WORK)
	$(MAKE) --no-print-directory -f scripts/checks.mk -j$(COMPARE_JOBS) compare-sessions
	COMPARE_RESULTS=$(COMPARE_WORK) COMPARE_MODES="func shift" COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) \
	    tclsh scripts/compare_views.tcl | tee $(COMPARE_WORK)/compare.txt; \
	grep -q '^compare_views: PASS' $(COMPARE_WORK)/compare.txt

compare-sessions: $(foreach session,$(COMPARE_SESSIONS),$(COMPARE_WORK)/$(session).txt)

$(COMPARE_WORK)/%.txt:
	design=$(word 1,$(subst _, ,$*)); budgets=$(word 2,$(subst _, ,$*)); \
	mode=$(word 3,$(subst _, ,$*)); corner=$(word 4,$(subst _, ,$*)); \
	if [ $$budgets = original ]; then sdc=$(CONSTRAINTS_BUILD)/$${mode}_$(CHECK_GRADE).sdc; \
	else sdc=$(CHECK_VIEWS)/lpm_slice_$${mode}_$(CHECK_GRADE).sdc; fi; \
	if [ $$design = flat ]; then timer="$(OPENROAD)"; else timer="sta -no_splash -exit"; fi; \
	COMPARE_PLATFORM=$(CHECK_PLATFORM) COMPARE_CORNER=$$corner COMPARE_DESIGN=$$design COMPARE_SDC=$$sdc \
	COMPARE_DEF=$(CHECK_DEF) COMPARE_SPEF=$(CHECK_SPEF) COMPARE_NETLIST=$(CHECK_NETLIST) \
	COMPARE_MODEL=$(CHECK_VIEWS)/lpm_slice_$$corner.lib \
	COMPARE_OUT=$@ $$timer scripts/compare_views.tcl > $(COMPARE_WORK)/$*.log 2>&1 \
	    || { rm -f $@; tail -5 $(COMPARE_WORK)/$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Each check on its bad input
# ------------------------------------------------------------------------------

# Bad netlists are made from the current ones by the edits in tests/cases,
# since no netlist is kept in the repository. Every run must fail.
CASES = $(CHECK_WORK)/cases

define expect_failure
	@if $(1) > $(CASES)/$(2).log 2>&1; then \
	    echo "checks-selftest: $(2) passed a bad input ($(CASES)/$(2).log)"; exit 1; \
	else \
	    echo "checks-selftest: $(2) fails as it should: $$(grep -h -e '^check_' -e ': FAIL' -e '^FAIL' $(CASES)/$(2).log | tail -1)"; \
	fi
endef

checks-selftest: $(CHECK_SDC)
	mkdir -p $(CASES)
	sed -f tests/cases/scan_retied.sed $(CHECK_NETLIST) > $(CASES)/scan_retied.v
	sed -f tests/cases/reset_removed.sed $(CHECK_SYNTH) > $(CASES)/reset_removed.v
	sed -f tests/cases/gates_open.sed $(CHECK_NETLIST) > $(CASES)/gates_open.v
	$(call expect_failure,$(LAYOUT_ENV) PLACED_DEF=$(CHECK_RESULTS)/3_place.def PIN_POSITIONS=flow/pin_positions.tcl \
	    FLOW_CONFIG=tests/cases/floorplan_settings.mk $(OPENROAD) scripts/check_floorplan.tcl,floorplan)
	sed -f tests/cases/pin_moved.sed $(CHECK_DEF) > $(CASES)/pin_moved.def
	$(call expect_failure,$(LAYOUT_ENV) LAYOUT_DEF=$(CASES)/pin_moved.def PLACED_DEF=$(CHECK_RESULTS)/3_place.def \
	    PIN_POSITIONS=flow/pin_positions.tcl FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl,pins)
	$(call expect_failure,NETLIST=tests/cases/slvt_heavy.v tclsh scripts/check_slvt.tcl,slvt)
	$(call expect_failure,$(LAYOUT_ENV) SDC_FILE=tests/cases/clocks_unclocked.sdc \
	    $(OPENROAD) scripts/check_clocks.tcl,clocks)
	$(call expect_failure,$(SCRIPT_ENV) CHECK_WORK=$(CASES) scripts/scan_shift $(CASES)/scan_retied.v,scan)
	$(call expect_failure,$(SCRIPT_ENV) CHECK_WORK=$(CASES) scripts/reset_xcheck $(CASES)/reset_removed.v,reset)
	$(call expect_failure,$(SCRIPT_ENV) CHECK_WORK=$(CASES) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) \
	    IDLE_SDC=$(CHECK_SDC) IDLE_PERIOD_NS=$(CHECK_PERIOD_NS) scripts/idle_ratio $(CASES)/gates_open.v,idle)
	$(call expect_failure,bash scripts/check_withdrawn.sh tests/cases/withdrawn_shape.v,withdrawn)
	sed -f tests/cases/views_pin_south.sed $(CHECK_VIEWS)/lpm_slice.lef > $(CASES)/views_pin_south.lef
	$(call expect_failure,$(VIEW_CHECK_ENV) VIEW_LEF=$(CASES)/views_pin_south.lef tclsh scripts/check_views.tcl,views)
	@echo "checks-selftest: PASS every check fails on its bad input"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst setup slack of each pipeline stage at SS, on the final layout with the
# flow's parasitics (runs/stage_timing.rst)
report-stages: $(CHECK_SDC)
	PLATFORM_DIR=$(CHECK_PLATFORM) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) SDC_FILE=$(CHECK_SDC) \
	    openroad -no_splash -exit scripts/stage_timing.tcl | grep '^STAGE'

# Cell power of the idle and sustained windows by class, from the VCDs that
# check-idle leaves in CHECK_WORK (runs/idle_power.rst)
report-idle-classes: $(CHECK_SDC)
	PLATFORM_DIR=$(CHECK_PLATFORM) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) SDC_FILE=$(CHECK_SDC) \
	SUSTAIN_VCD=$(CHECK_WORK)/idle_ratio/sustain.vcd IDLE_VCD=$(CHECK_WORK)/idle_ratio/idle.vcd \
	    $(OPENROAD) scripts/power/power_classes.tcl | grep -e '^[A-Z]* ' -e '^power_classes' | tee $(CHECK_WORK)/idle_classes.txt; \
	grep -q '^power_classes: PASS' $(CHECK_WORK)/idle_classes.txt
