# ============================================================================
# place_global.tcl
# Memory outputs, spare groups and scan chains after global placement
# ============================================================================

source $::env(GAD_BLOCK_DIR)/captures.tcl
source $::env(GAD_BLOCK_DIR)/spares.tcl
source $::env(GAD_BLOCK_DIR)/scan_stitch.tcl

# The spare cells, the scan enable buffers and the scan output gates come
# without supply connections.
global_connect
