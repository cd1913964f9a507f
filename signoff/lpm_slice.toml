# ------------------------------------------------------------------------------
# lpm_slice.toml        sign-off of the 1.35 GHz product
# ------------------------------------------------------------------------------

include = ["signoff/lpm_slice.limits.toml", "signoff/lpm_slice_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The grade's period file is read first, and both modes take every bound of
# one core cycle from it.
[[mode]]
name = "func"
sdc  = ["constraints/grade_1350.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1350.sdc", "constraints/shift.sdc"]
