# ==============================================================================
# parts.mk      the two parts of the slice and their build folders
# ==============================================================================

# PART selects what synthesis, layout, views and checks build:
#   768   lpm_slice, 768 entries, built at the 1.5 GHz grade's period and
#         signed off at 1.35 and 1.5 GHz (build/synth, build/flow, ...)
#   512   lpm_slice_512, 512 entries, built and signed off at 1.35 GHz
#         (build/synth_512, build/flow_512, ...)
# Each part takes its top and files from its design description.
ifndef PART_TOP

PART ?= 768

ifeq ($(PART),768)
PART_TOP     = lpm_slice
PART_DESIGN  = design.json
PART_SUFFIX  =
GRADES       = 1350 1500
LAYOUT_GRADE = 1500
else ifeq ($(PART),512)
PART_TOP     = lpm_slice_512
PART_DESIGN  = design_512.json
PART_SUFFIX  = _512
GRADES       = 1350
LAYOUT_GRADE = 1350
else
$(error PART is 768 or 512, not '$(PART)')
endif

PARTS = 768 512

# Source files and macros of the part's design description
PART_FILES  := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_DESIGN))
PART_MACROS := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(PART_DESIGN))

# Layout and timing scripts read the macros' views from this list.
export LPM_MACROS = $(PART_MACROS)

endif
