# ============================================================================
# config_route.mk
# Flow settings from the clock tree to the GDS
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL          = $(GAD_BLOCK_DIR)/clock.tcl
export GAD_CLOCK_LAYERS     = Metal4 Metal5

# Timing is repaired in POST_CTS_TCL, after the tree, on propagated clocks
# and with the forwarded ports' hold left to sign-off.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(GAD_BLOCK_DIR)/clock_repair.tcl
export GAD_READOUT_DELAY_CELLS = 6

# ============================================================================
# Global routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(GAD_BLOCK_DIR)/route_global.tcl

# The flow's own repair after global routing also repairs hold, which reads
# up to 0.26 ns worse there than at sign-off, and ground through hundreds of
# passes (r1, r2). route_repair.tcl repairs slew, capacitance and setup only.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(GAD_BLOCK_DIR)/route_repair.tcl
# Antennas are repaired in route_repair.tcl, after the new buffers: the
# flow's own repair comes before the hook, and after it the resizer stopped
# on the global-route parasitics (EST-0104).
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GAD_ANTENNA_ITER_GRT = 5
# The macros' halo, for the diodes at their pins (macro_antenna.tcl): the
# flow does not pass MACRO_PLACE_HALO to the routing stages.
export GAD_MACRO_HALO       = $(MACRO_PLACE_HALO)

# ============================================================================
# Detailed routing
# ============================================================================

# Decap goes in before detailed routing, where it stays clear of the
# Metal1 rules that decap placed after routing breaks.
export PRE_DETAIL_ROUTE_TCL = $(GAD_BLOCK_DIR)/decap.tcl
export GAD_DECAP_PCT        = 6
export GAD_DECAP_MIN_PCT    = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells only: decap is placed before routing.
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ============================================================================
# Finishing
# ============================================================================

# Density fill is drawn in the GDS, after the seal ring, not in the database.
export USE_FILL             = 0
export SKIP_REPORT_METRICS  = 0
