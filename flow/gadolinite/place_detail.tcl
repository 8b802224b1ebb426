# ============================================================================
# place_detail.tcl
# Second setup repair on the legal placement
# ============================================================================

# The first repair works from global placement. On legal positions the
# wire estimates change, and a second, short pass mends what that left.
estimate_parasitics -placement
repair_timing_helper -setup

source $::env(GAD_LIB_DIR)/util.tcl
gad_remove_rebuffer_chains

source $::env(GAD_LIB_DIR)/strip.tcl
gad_join_strip
detailed_placement
check_placement

global_connect
