# ============================================================================
# place.tcl
# Supply connections after detailed placement
# ============================================================================

# Buffers from timing repair come without supply connections.
global_connect
