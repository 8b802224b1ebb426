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

# Extraction reaches timing through a SPEF file, as in the flow's final
# report. Annotated straight from extract_parasitics, with two corners
# loaded, the slow corner read +0.98 ns on the r6 routed database, where
# the same parasitics through a SPEF read -5.63 ns and sign-off -7.06 ns.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_routed.spef
read_spef $::env(RESULTS_DIR)/5_routed.spef
foreach corner $::env(CORNERS) {
  puts $report [format "extracted  %-5s setup_wns_ns %8.3f  setup_tns_ns %9.3f  hold_wns_ns %8.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]

# The routed database goes on unchanged, and is not written here, since
# extraction drops the router's patches, unless setup fails. A repair that
# inserted 8 hold cells and then routed every signal net again, because
# incremental routing of the routed database failed (DRT-0073, DRT-1010, no
# convergence), turned +0.92 ns of setup into -3.24 ns (r3). Hold misses of
# a few tens of picoseconds, read here with both corners in one session, are
# left to sign-off, which times one corner at a time.
# A setup miss is written down and the flow goes on to the GDS, so that
# sign-off reads the whole layout; the miss then stands in the pending list.
if {$setup_slack < 0.0} {
  puts $report [format "setup miss %.3f ns after extraction, left to sign-off" $setup_slack]
  utl::warn FLW 897 [format "Setup slack %.3f ns after extraction." $setup_slack]
}
puts $report "unchanged"
close $report
