# ============================================================================
# forwarded.tcl
# Hold at forwarded-clock ports left out of flow repair
# ============================================================================

# With the slow and fast corners loaded in one session, a generated clock's
# latency mixes them, so hold at ports timed against rd_clk_o and vid_clk_o
# reads several nanoseconds short where each corner alone meets it. The
# flow's hold repair would fill these ports with delay cells. Sign-off
# times them one corner at a time.
set_false_path -hold -to   [get_ports {rd_data_o[*] rd_valid_o rd_sof_o rd_stale_o vid_pause_o}]
set_false_path -hold -from [get_ports rd_ready_i]
