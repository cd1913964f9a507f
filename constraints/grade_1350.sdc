# ==============================================================================
# grade_1350.sdc      core clock period of the 1.35 GHz product (ps)
# ==============================================================================

# Read ahead of func.sdc or shift.sdc, which take the clock and every bound
# of one core cycle from it
set core_period 740
