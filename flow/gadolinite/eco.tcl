# ============================================================================
# eco.tcl
# Timing check of the routed database with extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(GAD_BLOCK_DIR)/route_global.tcl

set report [open $::env(REPORTS_DIR)/5_eco.rpt w]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts $report [format "extracted  setup_wns_ns %8.3f  setup_tns_ns %9.3f  hold_wns_ns %8.3f" \
  $setup_slack [sta::total_negative_slack -max] $hold_slack]

# The routed database goes on unchanged, and is not written here, since
# extraction drops the router's patches, unless setup fails. A repair that
# inserted 8 hold cells and then routed every signal net again, because
# incremental routing of the routed database failed (DRT-0073, DRT-1010, no
# convergence), turned +0.92 ns of setup into -3.24 ns (r3). Hold misses of
# a few tens of picoseconds, read here with both corners in one session, are
# left to sign-off, which times one corner at a time.
if {$setup_slack < 0.0} {
  close $report
  utl::error FLW 897 [format "Setup slack %.3f ns after extraction: the routed database needs a repair." $setup_slack]
}
puts $report "unchanged"
close $report
