# ============================================================================
# bist_120.sdc
# Memory BIST mode constraints, 120 MHz grade
# ============================================================================

# The clk_core period of this speed grade; everything else comes from the
# mode's one source, bist_mode.sdc, shared by both grades.
set core_period_ns 8.333

source [file join [file dirname [info script]] bist_mode.sdc]
