# ==============================================================================
# grade_1500.sdc      core clock period of the 1.5 GHz speed grade (ps)
# ==============================================================================

# Read ahead of func.sdc or shift.sdc, which take the clock and every bound
# of one core cycle from it
set core_period 666
