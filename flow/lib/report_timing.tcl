# ============================================================================
# report_timing.tcl
# Slack and worst paths of a placed database, before routing
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(GAD_TIMING_ODB)
read_sdc $::env(GAD_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Once the tree is built, clocks are propagated, and the forwarded ports'
# hold is left out as in the flow's repair.
if {![string match "3_*" $::env(GAD_TIMING_ODB)]} {
  set_propagated_clock [all_clocks]
  source $::env(GAD_LIB_DIR)/forwarded.tcl
}
estimate_parasitics -placement

set report [open $::env(GAD_TIMING_REPORT) w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s setup_wns_ns %8.3f  setup_tns_ns %10.3f  hold_wns_ns %8.3f" $corner \
    [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $report

sta::redirect_file_append_begin $::env(GAD_TIMING_REPORT)
puts "\nWorst setup paths, slow corner"
report_checks -scenes slow -path_delay max -group_path_count 10 -format end
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 3
puts "\nWorst hold paths, fast corner"
report_checks -scenes fast -path_delay min -group_path_count 10 -format end
report_clock_min_period
report_design_area
sta::redirect_file_end
