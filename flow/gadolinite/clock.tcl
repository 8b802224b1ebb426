# ============================================================================
# clock.tcl
# Clock tree options
# ============================================================================

# The kit's Liberty sets a fanout limit of 8, which binds the tree as well,
# so leaf clusters hold at most 8 sinks. Buffers on the root runs stand
# 200 um apart: at 100 um the core tree was 16 levels deep, 3.6 ns late on
# average and 1.2 ns wide, at 200 um 12 levels, 3.2 ns and 0.85 ns
# (trials cts_01 and cts_02).
set ::env(CTS_CLUSTER_SIZE)     8
set ::env(CTS_CLUSTER_DIAMETER) 100
set ::env(CTS_BUF_DISTANCE)     200
