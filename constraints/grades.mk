# ==============================================================================
# grades.mk      constraints of each speed grade
# ==============================================================================

# The product runs the core at 1.35 GHz and the speed grade at 1.5 GHz on the
# same layout. Tools that take one constraint file read the grade's period
# file joined to the mode's file.
ifndef GRADES

GRADES            = 1350 1500
CONSTRAINTS_BUILD = $(abspath build/constraints)

# The layout is built and repaired at the faster grade's period.
LAYOUT_GRADE      = 1500

$(CONSTRAINTS_BUILD)/func_%.sdc: constraints/grade_%.sdc constraints/func.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(CONSTRAINTS_BUILD)/shift_%.sdc: constraints/grade_%.sdc constraints/shift.sdc
	mkdir -p $(@D)
	cat $^ > $@

endif
