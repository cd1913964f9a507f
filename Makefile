# ==============================================================================
# Makefile      build, checks and sign-off of the LPM slice
# ==============================================================================

SHELL := /bin/bash

# PART = 768 (default) or 512 selects the part that synthesis, layout, views
# and checks build (flow/parts.mk).
include flow/parts.mk
include constraints/grades.mk
include tools/tools.mk
include flow/flow.mk
include flow/views.mk
-include scripts/checks.mk

# The product and the speed grade sign off the same layout, each against its
# own limits and at its own core clock.
# The 512-entry part has the product clock only.
PRODUCT_CONFIG = signoff/lpm_slice.toml
GRADE_CONFIG   = signoff/lpm_slice_1500.toml
PART_CONFIG    = signoff/lpm_slice_512.toml
SIGNOFF_CONFIG = $(if $(PART_SUFFIX),$(PART_CONFIG),$(PRODUCT_CONFIG))
SIGNOFF_OUT    = build/signoff
SIGNOFF_CORES ?= 5

.PHONY: all platform layout layouts bench bench-grade mutants early layout-check model views signoff ci clean

all: layout views

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

platform: $(PLATFORM_DIR)/config.mk

layout: platform synth final picture

# Both parts side by side, each on cores of its own, at the same thread count
layouts: platform
	mkdir -p build
	$(MAKE) layout PART=768 FLOW_CPUS=0-7 > build/layout_768.log 2>&1 & first=$$!; \
	$(MAKE) layout PART=512 FLOW_CPUS=7-14 > build/layout_512.log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	tail -n 3 build/layout_768.log build/layout_512.log; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ]

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# Each partial run gets its own folder, since a run empties its folder first.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench$(PART_SUFFIX)

bench-grade:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_1500

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/mutants$(PART_SUFFIX)

model:
	$(MAKE) -C model/murphi model counterexamples

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

ifeq ($(PART),512)
early: $(FLOW_RESULTS)/3_place.def
	signoff run $(PART_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_512

layout-check:
	signoff run $(PART_CONFIG) -j $(SIGNOFF_CORES) --only lock,placement,macros,grid,routing,slack --out $(SIGNOFF_OUT)/layout_512
else
early: $(FLOW_RESULTS)/3_place.def
	signoff run $(PRODUCT_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_1500

# Legal placement, supplies, routing and slack of the routed layout, whose
# slack the grade's constraints bind
layout-check:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock,placement,macros,grid,routing,slack --out $(SIGNOFF_OUT)/layout
endif

# ------------------------------------------------------------------------------
# Sign-off from a clean build
# ------------------------------------------------------------------------------

# Both parts are built side by side, then the three configurations run side
# by side, and each one's log ends with its verdict. The project's checks
# follow on both parts.
SIGNOFF_RUNS = full:$(PRODUCT_CONFIG) full_1500:$(GRADE_CONFIG) full_512:$(PART_CONFIG)

signoff:
	rm -rf build/synth* build/flow build/flow_512 build/views* build/platform build/checks* build/constraints
	$(MAKE) layouts
	$(MAKE) views PART=768
	$(MAKE) views PART=512
	mkdir -p $(SIGNOFF_OUT)
	pids=""; \
	for run in $(SIGNOFF_RUNS); do \
	    signoff run $${run#*:} -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$${run%%:*} > $(SIGNOFF_OUT)/$${run%%:*}.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(SIGNOFF_RUNS); do tail -n 4 $(SIGNOFF_OUT)/$${run%%:*}.log; done; \
	[ $$status -eq 0 ]
	$(MAKE) checks PART=768
	$(MAKE) checks PART=512

ci:
	bash .ci/run

clean:
	rm -rf build/*
