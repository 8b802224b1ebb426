# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: test mode routes clk_core to the video and SPI domains and every
# reset to rst_n_i, and scan enable selects the chain inputs.
set_case_analysis 1 [get_ports test_mode_i]
set_case_analysis 1 [get_ports scan_en_i]
# The tester holds the chip reset released for the whole shift.
set_case_analysis 1 [get_ports rst_n_i]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# Every flop shifts on clk_core at 25 MHz. The pad clocks vid_clk_i and
# spi_sclk_i reach no flop in this mode, so they are timed as data.
create_clock -name clk_core -period 40.0 [get_ports clk_i]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester drives every input 5 to 10 ns after the rising edge of clk_i
# and strobes every output 5 ns before the next one.
set shift_inputs [get_ports {scan_in_i[*] vid_clk_i spi_sclk_i vid_data_i[*] \
    vid_valid_i vid_hdr_i rd_ready_i spi_mosi_i spi_cs_n_i}]
set_input_delay -clock clk_core -max 10.0 $shift_inputs
set_input_delay -clock clk_core -min 5.0  $shift_inputs

set shift_outputs [get_ports {scan_out_o[*] vid_pause_o vid_clk_o rd_clk_o rd_data_o[*] \
    rd_valid_o rd_sof_o rd_stale_o spi_miso_o}]
set_output_delay -clock clk_core -max 5.0 $shift_outputs
set_output_delay -clock clk_core -min 0.0 $shift_outputs
