# ============================================================================
# place.tcl
# Setup repair and supply connections after placement
# ============================================================================

# The stock placement step only mends slew and capacitance, with the
# smallest buffers. Setup is repaired here, before legalization, so that
# the placed slack is judged on a sized netlist.
estimate_parasitics -placement
repair_timing_helper -setup

# Buffers from the repairs come without supply connections.
global_connect
