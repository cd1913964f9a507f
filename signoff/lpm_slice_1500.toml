# ------------------------------------------------------------------------------
# lpm_slice_1500.toml   sign-off of the 1.5 GHz speed grade
# ------------------------------------------------------------------------------

include = ["signoff/lpm_slice_1500.limits.toml", "signoff/lpm_slice_common.toml"]
design  = "design_1500.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The grade's period file is read first, and both modes take every bound of
# one core cycle from it.
[[mode]]
name = "func"
sdc  = ["constraints/grade_1500.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1500.sdc", "constraints/shift.sdc"]
