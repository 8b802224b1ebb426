# ============================================================================
# clock.tcl
# Clock tree options
# ============================================================================

# The kit's Liberty sets a fanout limit of 8, which binds the tree as well:
# leaf clusters hold at most 8 sinks, and buffers on the long root runs from
# the north pad stand at most 100 um apart.
set ::env(CTS_CLUSTER_SIZE)     8
set ::env(CTS_CLUSTER_DIAMETER) 60
set ::env(CTS_BUF_DISTANCE)     100
