# ------------------------------------------------------------------------------
# cts.tcl  Router options for the clock tree
# ------------------------------------------------------------------------------

# The tree builder spends skew on data paths unless it is bounded, and the
# specification caps the skew over all flop and macro clock pins.
set ::cts_options [list -max_skew $::env(CTS_MAX_SKEW)]
