# ============================================================================
# clock.tcl
# Clock trees
# ============================================================================

source $::env(GAD_LIB_DIR)/util.tcl
source $::env(GAD_LIB_DIR)/clock_tree.tcl
source $::env(GAD_LIB_DIR)/strip.tcl

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

# Built here, so that every register sits the same number of stages below
# the root and no dummy load is needed: an H-tree of four levels over the
# core, whose sixteen leaf boxes of about 650 um each cluster their sinks
# in four levels of at most 8, the kit's fanout limit.
set clock_net [gad_pad_core_net [gad_pad_of_port clk_i] p2c]
set root [gad_build_core_tree $clock_net {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 8 clock_tree 4 4]
gad_build_trunk $clock_net $root sg13g2_buf_16 450 clock_trunk
gad_join_strip

# ----------------------------------------------------------------------------
# clk_video and clk_spi
# ----------------------------------------------------------------------------

# The tree builder takes only the two multiplexed clocks. Its flags repeat
# the cluster settings, which CTS_ARGS replaces.
set ::env(CTS_ARGS) [list -clk_nets {clk_video clk_spi} -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 200 \
  -dont_use_dummy_load]
