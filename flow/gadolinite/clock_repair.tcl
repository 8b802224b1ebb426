# ============================================================================
# clock_repair.tcl
# Timing repair once the clock tree is built
# ============================================================================

source $::env(GAD_LIB_DIR)/util.tcl
source $::env(GAD_LIB_DIR)/clock_fix.tcl
source $::env(GAD_LIB_DIR)/strip.tcl
source $::env(GAD_LIB_DIR)/forwarded.tcl

source $::env(GAD_BLOCK_DIR)/readout_delay.tcl

# Leaf drivers back beside their sinks, and a delay cell on each input that
# only test modes time as a same-clock path (clock_fix.tcl gives the reasons).
gad_move_clock_drivers 100
gad_join_strip
detailed_placement
gad_cross_domain_delay sg13g2_dlygate4sd3_1

# The tree builder can leave more than eight sinks on the root of a gated
# branch, over the kit's fanout limit.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    gad_buffer_tree $net sg13g2_buf_8 8 clock_fanout_[$net getId]
  }
}

# Slew and capacitance with a margin: the placement estimate read long nets
# about a third lighter than extraction, and r5 signed off with 205 pins over
# their slew limit (BIST broadcast bus, reset fanout).
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN)  40
estimate_parasitics -placement
repair_design_helper

# Setup first, then a second pass once the rebuffer chains that the first
# one strings along some paths are gone, and hold last.
estimate_parasitics -placement
repair_timing_helper -setup
gad_remove_rebuffer_chains
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

gad_join_strip
detailed_placement
# Legalization after repair moves some registers again.
if {[gad_move_clock_drivers 100] > 0} {
  gad_join_strip
  detailed_placement
}
check_placement
global_connect

source $::env(GAD_LIB_DIR)/clock_report.tcl
