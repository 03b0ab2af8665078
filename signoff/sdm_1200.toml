# ------------------------------------------------------------------------------
# sdm_1200.toml  Sign-off configuration of the 1.2 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/sdm_1200.limits.toml", "signoff/sdm_common.toml"]
design  = "design_1200.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the core clock period of the grade in ps.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "833" }

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Power at TT on the workload slot: 42 mW at 1.125 GHz at the same energy per
# cycle
[[goal]]
figure = "power_mw"
max    = 44.8
