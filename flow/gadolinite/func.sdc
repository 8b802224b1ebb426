# ============================================================================
# func.sdc
# Functional mode constraints, base grade, 105 MHz
# ============================================================================

# The clk_core period of this speed grade; everything else comes from the
# mode's one source, func_mode.sdc, shared by both grades.
set core_period_ns 9.523

source [file join [file dirname [info script]] func_mode.sdc]
