# ============================================================================
# functional.sdc
# Clocks, ports and crossings of the func and bist modes
# ============================================================================

set sdc_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_video -period 20.0  [get_ports vid_clk_i]
create_clock -name clk_spi   -period 100.0 [get_ports spi_sclk_i]

# Forwarded clocks, defined on the output ports so that they include the
# divider or input pad and the output pad.
create_generated_clock -name clk_readout -source [get_ports clk_i] -divide_by 2 \
    [get_ports rd_clk_o]
create_generated_clock -name clk_video_out -source [get_ports vid_clk_i] -divide_by 1 \
    [get_ports vid_clk_o]

source [file join $sdc_dir common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port has a pad cell, so budgets count from the clock's edge at the
# package pin, and each on-chip clock latency is part of the chip's share.

# Video port, against vid_clk_i
set video_inputs [get_ports {vid_data_i[*] vid_valid_i vid_hdr_i}]
set_input_delay -clock clk_video -max 13.0 $video_inputs
set_input_delay -clock clk_video -min 2.0  $video_inputs

# Pause, against the returned vid_clk_o
set_output_delay -clock clk_video_out -max 13.0 [get_ports vid_pause_o]
set_output_delay -clock clk_video_out -min 0.0  [get_ports vid_pause_o]

# Readout port, against the forwarded rd_clk_o
set readout_outputs [get_ports {rd_data_o[*] rd_valid_o rd_sof_o rd_stale_o}]
set_output_delay -clock clk_readout -max 9.0 $readout_outputs
set_output_delay -clock clk_readout -min 0.0 $readout_outputs
set_input_delay  -clock clk_readout -max 8.5 [get_ports rd_ready_i]
set_input_delay  -clock clk_readout -min 0.0 [get_ports rd_ready_i]

# SPI, against the rising sclk edge. MISO is launched on the falling edge.
set spi_inputs [get_ports {spi_mosi_i spi_cs_n_i}]
set_input_delay  -clock clk_spi -max 40.0 $spi_inputs
set_input_delay  -clock clk_spi -min 0.0  $spi_inputs
set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso_o]
set_output_delay -clock clk_spi -min 0.0  [get_ports spi_miso_o]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester uses the chains only in shift. Here the scan pins are held to
# one core cycle to or from the pin, with nothing added outside.
set_input_delay  -clock clk_core -max 0.0 [get_ports {scan_in_i[*]}]
set_input_delay  -clock clk_core -min 0.0 [get_ports {scan_in_i[*]}]
set_output_delay -clock clk_core -max 0.0 [get_ports {scan_out_o[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out_o[*]}]

# With scan_en_i low, scan_in_i reaches only the scan data pins of flops
# that load their functional input, so its paths into clk_core are cut to
# spare the hold cells at the chain heads. One chain starts on a clk_spi
# flop, which keeps the crossing bound. Proved by make check-scan-ports.
set_false_path -from [get_ports {scan_in_i[*]}] -to [get_clocks clk_core]

# scan_out_o needs no exception: test_mode_i gates it low, so no path
# reaches it, and nothing inside reads it.

# ----------------------------------------------------------------------------
# Readout phase
# ----------------------------------------------------------------------------

# The readout output registers load only on the clk_core edge that raises
# rd_clk_o, so their data is captured at the next rising edge of rd_clk_o,
# two core cycles later. The core reset reaches them as a synchronous clear
# on that same edge, so the exception holds for it too. Only the chip reset
# clears them asynchronously, and it also stops rd_clk_o. The bench asserts
# that rd_data_o, rd_valid_o, rd_sof_o and rd_stale_o never change on a core
# edge where rd_clk_o falls, through core soft resets as well.
set_multicycle_path -setup 2 -start -from [get_clocks clk_core] -to $readout_outputs
# Hold stays on the launch edge itself.
set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to $readout_outputs

# The ready register at the pad loads only on the clk_core edge that raises
# rd_clk_o, one rd_clk_o cycle after the edge that rd_ready_i is timed
# against. The bench's ready runs change rd_ready_i right after each rising
# edge of rd_clk_o, so a register that also loaded on the falling edge would
# take the new value one transfer early and fail them.
set_multicycle_path -setup 2 -end -from [get_ports rd_ready_i] -to [get_clocks clk_core]
# Hold stays on the capture edge one core cycle after launch.
set_multicycle_path -hold 1 -end -from [get_ports rd_ready_i] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Chip reset
# ----------------------------------------------------------------------------

# rst_n_i is asynchronous. Its release is synchronized in each domain, and
# the SPI clock is stopped while it rises, so only the spread of its arrival
# is bounded, well inside the 100 ns minimum pulse.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n_i]
# Asynchronous pin: removal against a clock edge has no meaning here.
set_false_path -hold -from [get_ports rst_n_i]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Core and video are asynchronous. Between them pass the FIFO Gray pointers,
# synchronized levels and the FIFO words, which are read only after their
# pointer has crossed. One bound of 8.0 ns, below the shorter core period of
# either speed grade (8.333 ns), keeps the skew between pointer bits under a
# core period, so that the read pointer cannot step twice within it; the
# same value serves both grades, and it does not follow the grade's period.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_video] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_video]
# Synchronized crossings: hold against an unrelated edge has no meaning.
set_false_path -hold -from [get_clocks clk_video] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_video]

# SPI and core are asynchronous. Requests and replies are toggles, each with
# a bundle held steady until the toggle has been synchronized, and the soft
# reset bits are synchronized levels. Bounded to 8.0 ns, below the shorter
# core period, so that a bundle settles before its toggle can be seen.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_spi]
# Synchronized crossings: hold against an unrelated edge has no meaning.
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# The video soft reset bit is a level synchronized in the video domain.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_spi] -to [get_clocks clk_video]
# Synchronized crossing: hold against an unrelated edge has no meaning.
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_video]
