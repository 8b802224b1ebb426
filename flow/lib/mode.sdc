# ============================================================================
# mode.sdc
# Constraints of the mode named by GAD_SDC_FILE
# ============================================================================

# The flow copies its SDC into the results folder before reading it, where
# the mode's own file would not find the files it sources beside it.
source $::env(GAD_SDC_FILE)
