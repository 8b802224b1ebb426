# ============================================================================
# func_mode.sdc
# Functional mode constraints, for either speed grade: the grade's file sets
# core_period_ns and sources this one
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional use holds both test inputs low (Gadolinite-RSC interface
# specification, section 2.1), which selects the pad clocks at the test clock
# multiplexers.
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_ports scan_en_i]

# BIST is off, so every memory takes its functional pins.
set_case_analysis 0 [get_pins {u_bank*.u_sram.u_macro/A_BIST_EN u_projection.u_sine.u_macro/A_BIST_EN}]
# The two-port age plane has an enable for each port.
set_case_analysis 0 [get_pins {u_age_plane.u_sram.u_macro/A_BIST_EN u_age_plane.u_sram.u_macro/B_BIST_EN}]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The speed grade's file sets the period; it is the only thing in which the
# grades' constraints differ (make check-grades).
if {![info exists core_period_ns]} {
  error "core_period_ns is not set: read the mode through a speed grade's file"
}
create_clock -name clk_core -period $core_period_ns [get_ports clk_i]

source [file join [file dirname [info script]] functional.sdc]
