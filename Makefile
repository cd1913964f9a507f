# ==============================================================================
# Makefile      build, checks and sign-off of the LPM slice
# ==============================================================================

SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
-include scripts/checks.mk

SIGNOFF_CONFIG = signoff/lpm_slice.toml
SIGNOFF_OUT    = build/signoff
SIGNOFF_CORES ?= 8

.PHONY: all platform layout bench mutants early layout-check model views signoff ci clean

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

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/mutants

model:
	$(MAKE) -C model/murphi model counterexamples

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# Legal placement, supplies, routing and slack of the routed layout
layout-check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,placement,macros,grid,routing,slack --out $(SIGNOFF_OUT)/layout

# ------------------------------------------------------------------------------
# Sign-off from a clean build
# ------------------------------------------------------------------------------

signoff:
	rm -rf build/synth build/flow build/views build/platform build/checks
	$(MAKE) layout views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full
	$(MAKE) checks

ci:
	bash .ci/run

clean:
	rm -rf build/*
