# ------------------------------------------------------------------------------
# sdm.toml  Sign-off configuration of the 1.125 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/sdm.limits.toml", "signoff/sdm_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the core clock period of the grade in ps.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "889" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "889" }

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Power at TT on the workload slot, the target of release 1.1 (specification,
# section 16)
[[goal]]
figure = "power_mw"
max    = 42
