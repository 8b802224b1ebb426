# ============================================================================
# floorplan_halo.mk
# Macro halo below the plan's 40 um
# ============================================================================

# expect: macro_keepouts
export MACRO_PLACE_HALO     = 20 20
