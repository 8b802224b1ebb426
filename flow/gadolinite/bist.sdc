# ============================================================================
# bist.sdc
# Memory BIST mode constraints, base grade, 105 MHz
# ============================================================================

# The clk_core period of this speed grade; everything else comes from the
# mode's one source, bist_mode.sdc, shared by both grades.
set core_period_ns 9.523

source [file join [file dirname [info script]] bist_mode.sdc]
