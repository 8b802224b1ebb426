# ============================================================================
# func.sdc
# Functional mode constraints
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

create_clock -name clk_core -period 9.523 [get_ports clk_i]

source [file join [file dirname [info script]] functional.sdc]
