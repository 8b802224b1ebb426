# ============================================================================
# place_global.tcl
# Spare groups and scan chains after global placement
# ============================================================================

source $::env(GAD_BLOCK_DIR)/spares.tcl
source $::env(GAD_BLOCK_DIR)/scan_stitch.tcl
