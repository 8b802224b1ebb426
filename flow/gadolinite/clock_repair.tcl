# ============================================================================
# clock_repair.tcl
# Timing repair once the clock tree is built
# ============================================================================

source $::env(GAD_LIB_DIR)/forwarded.tcl

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement
global_connect

source $::env(GAD_LIB_DIR)/clock_report.tcl
