# ============================================================================
# func_120.sdc
# Functional mode constraints, 120 MHz grade
# ============================================================================

# The clk_core period of this speed grade; everything else comes from the
# mode's one source, func_mode.sdc, shared by both grades.
set core_period_ns 8.333

source [file join [file dirname [info script]] func_mode.sdc]
