# ==============================================================================
# Makefile      build, checks and sign-off of the LPM slice
# ==============================================================================

SHELL := /bin/bash

include constraints/grades.mk
include tools/tools.mk
include flow/flow.mk
include flow/views.mk
-include scripts/checks.mk

# The product and the speed grade sign off the same layout, each against its
# own limits and at its own core clock.
PRODUCT_CONFIG = signoff/lpm_slice.toml
GRADE_CONFIG   = signoff/lpm_slice_1500.toml
SIGNOFF_CONFIG = $(PRODUCT_CONFIG)
SIGNOFF_OUT    = build/signoff
SIGNOFF_CORES ?= 6

.PHONY: all platform layout bench bench-grade mutants early layout-check model views signoff ci clean

all: layout views

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

platform: $(PLATFORM_DIR)/config.mk

layout: platform synth final picture

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# Each partial run gets its own folder, since a run empties its folder first.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-grade:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_1500

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/mutants

model:
	$(MAKE) -C model/murphi model counterexamples

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(PRODUCT_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_1500

# Legal placement, supplies, routing and slack of the routed layout, whose
# slack the grade's constraints bind
layout-check:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock,placement,macros,grid,routing,slack --out $(SIGNOFF_OUT)/layout

# ------------------------------------------------------------------------------
# Sign-off from a clean build
# ------------------------------------------------------------------------------

# Both configurations run side by side, and each one's log ends with its
# verdict.
signoff:
	rm -rf build/synth build/flow build/views build/platform build/checks build/constraints
	$(MAKE) layout views
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(PRODUCT_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 & \
	product=$$!; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full_1500 > $(SIGNOFF_OUT)/full_1500.log 2>&1 & \
	grade=$$!; \
	wait $$product; product_status=$$?; \
	wait $$grade; grade_status=$$?; \
	tail -n 4 $(SIGNOFF_OUT)/full.log $(SIGNOFF_OUT)/full_1500.log; \
	[ $$product_status -eq 0 ] && [ $$grade_status -eq 0 ]
	$(MAKE) checks

ci:
	bash .ci/run

clean:
	rm -rf build/*
