# ==============================================================================
# grades.mk      constraints of each speed grade
# ==============================================================================

# The product runs the core at 1.35 GHz and the speed grade at 1.5 GHz on the
# same layout. Tools that take one constraint file read the grade's period
# file joined to the mode's file.
# The grades of each part, and the one its layout is built at, are set in
# flow/parts.mk: the 768-entry part is built at the faster grade's period.
ifndef CONSTRAINTS_BUILD

include flow/parts.mk

CONSTRAINTS_BUILD = $(abspath build/constraints)

$(CONSTRAINTS_BUILD)/func_%.sdc: constraints/grade_%.sdc constraints/func.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(CONSTRAINTS_BUILD)/shift_%.sdc: constraints/grade_%.sdc constraints/shift.sdc
	mkdir -p $(@D)
	cat $^ > $@

endif
