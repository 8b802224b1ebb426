# ============================================================================
# forwarded.tcl
# Forwarded-clock ports left out of flow repair
# ============================================================================

# With the slow and fast corners loaded in one session, a generated clock's
# latency mixes them, so ports timed against rd_clk_o and vid_clk_o read
# several nanoseconds off where each corner alone meets them: hold on the
# readout outputs looked 6.6 ns short (cts_01), setup 0.7 ns short with their
# delay lines (r3). Repair would fill or strip these paths to no purpose.
# Sign-off times them one corner at a time, and the delay lines ahead of the
# readout pads are sized from such single-corner runs.
set_false_path -to   [get_ports {rd_data_o[*] rd_valid_o rd_sof_o rd_stale_o vid_pause_o}]
set_false_path -from [get_ports rd_ready_i]
