# ==============================================================================
# checks.mk      the project's own layout, scan, reset and power checks
# ==============================================================================

include flow/parts.mk
include constraints/grades.mk
ifndef SIM_EXE
include tools/tools.mk
endif

.DEFAULT_GOAL := checks

# PART picks the part (flow/parts.mk), and with it the layout, views, flow
# config and grades that the checks read.
CHECK_RESULTS  ?= build/flow$(PART_SUFFIX)/results/asap7/$(PART_TOP)/base
CHECK_PLATFORM ?= build/platform/asap7
CHECK_CONFIG   ?= flow/config$(PART_SUFFIX).mk
CHECK_GRADE    ?= $(firstword $(GRADES))
CHECK_WORK     ?= build/checks$(PART_SUFFIX)/$(CHECK_GRADE)
CHECK_NETLIST  ?= $(CHECK_RESULTS)/6_final.v
CHECK_DEF      ?= $(CHECK_RESULTS)/6_final.def
CHECK_SPEF     ?= $(CHECK_RESULTS)/6_final.spef
CHECK_GDS      ?= $(CHECK_RESULTS)/6_final.gds
CHECK_SYNTH    ?= $(SYNTH_DIR)/$(PART_TOP).v
CHECK_PLACED   ?= $(CHECK_RESULTS)/3_place.def
CHECK_BENCH    ?= tb
CHECK_IDLE_BAR ?= 10

# Checks whose result depends on the core clock run at each grade's period.
CHECK_SDC       = $(CONSTRAINTS_BUILD)/func_$(CHECK_GRADE).sdc
CHECK_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/grade_$(CHECK_GRADE).sdc)

OPENROAD     = openroad -no_splash -exit
LAYOUT_ENV   = PLATFORM_DIR=$(CHECK_PLATFORM) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) PART_MACROS="$(PART_MACROS)"
SCRIPT_ENV   = NETLIST_SIM="$(NETLIST_SIM)" CHECK_WORK=$(CHECK_WORK) PLATFORM_DIR=$(CHECK_PLATFORM) PART_DESIGN=$(abspath $(PART_DESIGN))

.PHONY: checks checks-selftest checks-selftest-spine check-floorplan check-slvt check-clocks check-scan check-reset-x \
        check-idle check-withdrawn check-views compare-views compare-sessions report-stages report-idle-classes

# ------------------------------------------------------------------------------
# Checks of the current layout
# ------------------------------------------------------------------------------

# Each check runs to its end even when an earlier one fails. The clock,
# idle and view checks run once for each of the part's grades.
CHECKS       = check-floorplan check-slvt check-scan check-reset-x check-withdrawn
GRADE_CHECKS = check-clocks check-idle check-views

checks:
	@echo "checks: part $(PART) ($(PART_TOP)), grades $(GRADES)"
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
	$(LAYOUT_ENV) PLACED_DEF=$(CHECK_PLACED) FLOW_CONFIG=$(CHECK_CONFIG) \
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
CHECK_VIEWS ?= build/views$(PART_SUFFIX)
VIEW_FILES   = $(PART_TOP).v $(PART_TOP)_pg.v $(PART_TOP).lef $(PART_TOP).gds $(PART_TOP).spef \
               $(foreach corner,SS TT FF,$(PART_TOP)_$(corner).lib)

check-withdrawn:
	bash scripts/check_withdrawn.sh $(CHECK_NETLIST) $(CHECK_SYNTH) \
	    $(foreach macro,$(PART_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef) $(CHECK_GDS) \
	    $(addprefix $(CHECK_VIEWS)/,$(VIEW_FILES))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_CHECK_ENV = PLATFORM_DIR=$(CHECK_PLATFORM) VIEWS_DIR=$(CHECK_VIEWS) CHECK_WORK=$(CHECK_WORK) VIEW_GRADE=$(CHECK_GRADE) \
                 VIEW_CONFIG=$(CHECK_CONFIG) VIEW_LAYOUT_NETLIST=$(CHECK_NETLIST) PART_MACROS="$(PART_MACROS)"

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
	else sdc=$(CHECK_VIEWS)/$(PART_TOP)_$${mode}_$(CHECK_GRADE).sdc; fi; \
	if [ $$design = flat ]; then timer="$(OPENROAD)"; else timer="sta -no_splash -exit"; fi; \
	COMPARE_PLATFORM=$(CHECK_PLATFORM) COMPARE_CORNER=$$corner COMPARE_DESIGN=$$design COMPARE_SDC=$$sdc \
	COMPARE_DEF=$(CHECK_DEF) COMPARE_SPEF=$(CHECK_SPEF) COMPARE_NETLIST=$(CHECK_VIEWS)/$(PART_TOP).v \
	COMPARE_TOP=$(PART_TOP) COMPARE_MODEL=$(CHECK_VIEWS)/$(PART_TOP)_$$corner.lib PART_MACROS="$(PART_MACROS)" \
	COMPARE_OUT=$@ $$timer scripts/compare_views.tcl > $(COMPARE_WORK)/$*.log 2>&1 \
	    || { rm -f $@; tail -5 $(COMPARE_WORK)/$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Each check on its bad input
# ------------------------------------------------------------------------------

# Bad netlists, layouts and views are made from the current ones by the
# edits in tests/cases, since none is kept in the repository. Every run must
# fail, and its log must tell the fault that was planted. The idle check has
# two of the release faults as well: with every gate open its workload run
# breaks before the ratio is taken.
CASES = $(CHECK_WORK)/cases

define expect_failure
	@if $(1) > $(CASES)/$(2).log 2>&1; then \
	    echo "checks-selftest: $(2) passed a bad input ($(CASES)/$(2).log)"; exit 1; \
	elif ! grep -q -F -e '$(3)' $(CASES)/$(2).log; then \
	    echo "checks-selftest: $(2) failed without telling '$(3)' ($(CASES)/$(2).log)"; exit 1; \
	else \
	    echo "checks-selftest: $(2) fails as it should: $$(grep -h -F -e '$(3)' $(CASES)/$(2).log | head -1)"; \
	fi
endef

# The spine layout has cases of its own: its channels and spine, the room of
# the next-hop macro, its pins in bit order and the register port's region.
CHECK_LAYOUT = $(patsubst LPM_BANK_LAYOUT=%,%,$(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s \
               -f scripts/flow_settings.mk FLOW_CONFIG=$(CHECK_CONFIG) SETTINGS=LPM_BANK_LAYOUT))
IDLE_CASE = $(SCRIPT_ENV) CHECK_WORK=$(CASES) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) \
            IDLE_SDC=$(CHECK_SDC) IDLE_PERIOD_NS=$(CHECK_PERIOD_NS)
floorplan_case = $(LAYOUT_ENV) LAYOUT_DEF=$(1) PLACED_DEF=$(CHECK_PLACED) FLOW_CONFIG="$(CHECK_CONFIG) $(2)" \
                 $(OPENROAD) scripts/check_floorplan.tcl

checks-selftest: $(CHECK_SDC)
	@layout="$(CHECK_LAYOUT)"; case "$$layout" in abutted|spine) ;; \
	    *) echo "checks-selftest: no bank layout read from $(CHECK_CONFIG) ('$$layout')"; exit 1 ;; esac
	@echo "checks-selftest: part $(PART) ($(PART_TOP)), $(CHECK_LAYOUT) layout, grade $(CHECK_GRADE)"
	mkdir -p $(CASES)
	sed -f tests/cases/scan_retied.sed $(CHECK_NETLIST) > $(CASES)/scan_retied.v
	sed -f tests/cases/reset_removed.sed $(CHECK_SYNTH) > $(CASES)/reset_removed.v
	sed -f tests/cases/gates_open.sed $(CHECK_NETLIST) > $(CASES)/gates_open.v
	sed -f tests/faults/branch_gate_open.sed $(CHECK_NETLIST) > $(CASES)/branch_gate_open.v
	sed -f tests/faults/macro_gates_open.sed $(CHECK_NETLIST) > $(CASES)/macro_gates_open.v
	sed -f tests/cases/pin_moved.sed $(CHECK_DEF) > $(CASES)/pin_moved.def
	sed -f tests/faults/macro_flipped.sed $(CHECK_DEF) > $(CASES)/macro_flipped.def
	sed -f tests/cases/views_pin_south.sed $(CHECK_VIEWS)/$(PART_TOP).lef > $(CASES)/views_pin_south.lef
	cat $(CHECK_VIEWS)/$(PART_TOP).v tests/cases/views_slice_module.v > $(CASES)/views_slice_module.v
	sed -f tests/cases/views_nexthop_dropped.sed $(CHECK_VIEWS)/$(PART_TOP).v > $(CASES)/views_nexthop_dropped.v
	$(call expect_failure,$(call floorplan_case,$(CHECK_DEF),tests/cases/floorplan_settings.mk),floorplan,flow sizes the core for 70%)
	$(call expect_failure,$(call floorplan_case,$(CASES)/pin_moved.def),pins,port key_addr[0] at)
	$(call expect_failure,$(call floorplan_case,$(CASES)/macro_flipped.def),macros,right column needs R0)
	$(call expect_failure,NETLIST=tests/cases/slvt_heavy.v tclsh scripts/check_slvt.tcl,slvt,check_slvt: FAIL SLVT 3 of 4)
	$(call expect_failure,$(LAYOUT_ENV) SDC_FILE=tests/cases/clocks_unclocked.sdc \
	    $(OPENROAD) scripts/check_clocks.tcl,clocks,clk definition not found)
	$(call expect_failure,$(SCRIPT_ENV) CHECK_WORK=$(CASES) scripts/scan_shift $(CASES)/scan_retied.v,scan,of 8 chains shift)
	$(call expect_failure,$(SCRIPT_ENV) CHECK_WORK=$(CASES) scripts/reset_xcheck $(CASES)/reset_removed.v,reset,an unknown control output after reset)
	$(call expect_failure,$(IDLE_CASE) scripts/idle_ratio $(CASES)/gates_open.v,idle,idle_ratio: FAIL)
	$(call expect_failure,$(IDLE_CASE) scripts/idle_ratio $(CASES)/branch_gate_open.v,idle_branch,toggles)
	$(call expect_failure,$(IDLE_CASE) scripts/idle_ratio $(CASES)/macro_gates_open.v,idle_ratio,over the limit of)
	$(call expect_failure,bash scripts/check_withdrawn.sh tests/cases/withdrawn_shape.v,withdrawn,names fakeram7_256x256)
	$(call expect_failure,$(VIEW_CHECK_ENV) VIEW_LEF=$(CASES)/views_pin_south.lef tclsh scripts/check_views.tcl,views,pin clk lies on the south edge)
	$(call expect_failure,$(VIEW_CHECK_ENV) VIEW_NETLIST=$(CASES)/views_slice_module.v tclsh scripts/check_views.tcl,views_module,where the flat $(PART_TOP) alone was expected)
	$(call expect_failure,$(VIEW_CHECK_ENV) VIEW_NETLIST=$(CASES)/views_nexthop_dropped.v tclsh scripts/check_views.tcl,views_macros,0 next-hop macros)
	$(if $(filter spine,$(CHECK_LAYOUT)),$(MAKE) --no-print-directory -f scripts/checks.mk checks-selftest-spine)
	@echo "checks-selftest: PASS every check fails on its bad input"

checks-selftest-spine:
	mkdir -p $(CASES)
	sed -f tests/cases/nexthop_moved.sed $(CHECK_DEF) > $(CASES)/nexthop_moved.def
	sed -f tests/cases/pin_order.sed $(CHECK_DEF) > $(CASES)/pin_order.def
	sed -f tests/cases/port_flop_moved.sed $(CHECK_DEF) > $(CASES)/port_flop_moved.def
	$(call expect_failure,$(call floorplan_case,$(CHECK_DEF),tests/cases/spine_settings.mk),spine,narrower than LPM_SPINE_MIN)
	$(call expect_failure,$(call floorplan_case,$(CASES)/nexthop_moved.def),nexthop,and its halo leave the spine)
	$(call expect_failure,$(call floorplan_case,$(CASES)/pin_order.def),pin_order,out of bit order)
	$(call expect_failure,$(call floorplan_case,$(CASES)/port_flop_moved.def),port_region,register port cell)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst setup slack of each pipeline stage at SS, on the final layout with the
# flow's parasitics (runs/stage_timing.rst)
report-stages: $(CHECK_SDC)
	mkdir -p $(CHECK_WORK)
	$(LAYOUT_ENV) SDC_FILE=$(CHECK_SDC) $(OPENROAD) scripts/stage_timing.tcl > $(CHECK_WORK)/stages.log 2>&1; \
	grep '^STAGE' $(CHECK_WORK)/stages.log; \
	test $$(grep -c '^STAGE .* ps ' $(CHECK_WORK)/stages.log) -eq 15

# Cell power of the idle and sustained windows by class, from the VCDs that
# check-idle leaves in CHECK_WORK (runs/idle_power.rst)
report-idle-classes: $(CHECK_SDC)
	$(LAYOUT_ENV) SDC_FILE=$(CHECK_SDC) \
	SUSTAIN_VCD=$(CHECK_WORK)/idle_ratio/sustain.vcd IDLE_VCD=$(CHECK_WORK)/idle_ratio/idle.vcd \
	    $(OPENROAD) scripts/power/power_classes.tcl | grep -e '^[A-Z]* ' -e '^power_classes' | tee $(CHECK_WORK)/idle_classes.txt; \
	grep -q '^power_classes: PASS' $(CHECK_WORK)/idle_classes.txt
