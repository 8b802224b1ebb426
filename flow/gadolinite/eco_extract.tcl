# ============================================================================
# eco_extract.tcl
# Extraction and timing of a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GAD_LIB_DIR)/corner_rc.tcl
erase_non_stage_variables route
set label $::env(GAD_ECO_LABEL)
load_design $::env(GAD_ECO_ODB) 5_route.sdc
set_propagated_clock [all_clocks]

# Extraction runs in a session of its own: the router, run after it in one
# session, misread some wires of the r8 routed database (DRT-1010).
# It reaches timing through a SPEF file per corner. Annotated straight from
# extract_parasitics, with two corners loaded, the slow corner read +0.98 ns
# on the r6 routed database, where the same parasitics through a SPEF read
# -5.63 ns and sign-off -7.06 ns.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_${label}.spef
gad_read_corner_spef $::env(RESULTS_DIR)/5_${label}.spef

set report [open $::env(REPORTS_DIR)/5_eco.rpt a]
foreach corner [sta::scenes] {
  puts $report [format "%-9s %-5s setup_wns_ns %8.3f  setup_tns_ns %9.3f  hold_wns_ns %8.3f" \
    $label $corner [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts $report [format "%-9s slew_violations %d  antenna_nets %d" $label \
  [sta::max_slew_violation_count] [check_antennas]]

# A setup miss is written down and the flow goes on to the GDS, so that
# sign-off reads the whole layout; the miss then stands in the pending list.
set setup_slack [sta::worst_slack -max]
if {$setup_slack < 0.0} {
  puts $report [format "%-9s setup miss %.3f ns after extraction, left to sign-off" $label $setup_slack]
  utl::warn FLW 897 [format "Setup slack %.3f ns after extraction." $setup_slack]
}
close $report
