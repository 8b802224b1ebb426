# ============================================================================
# clock_repair.tcl
# Timing repair once the clock tree is built
# ============================================================================

source $::env(GAD_LIB_DIR)/util.tcl
source $::env(GAD_LIB_DIR)/clock_fix.tcl
source $::env(GAD_LIB_DIR)/strip.tcl
source $::env(GAD_LIB_DIR)/forwarded.tcl
source $::env(GAD_LIB_DIR)/hold_classes.tcl
source $::env(GAD_LIB_DIR)/corner_rc.tcl

gad_corner_rc

source $::env(GAD_BLOCK_DIR)/readout_delay.tcl

# Scan chains in the order of the finished trees
source $::env(GAD_BLOCK_DIR)/scan_order.tcl

# Leaf drivers back beside their sinks, and a delay cell on each input that
# only test modes time as a same-clock path (clock_fix.tcl gives the
# reasons).
gad_move_clock_drivers 100
gad_buffer_far_clock_sinks 150 sg13g2_buf_4

# The scan-enable pad drove the four roots of its tree across the die
# (r8: 2.10 ns of slew on the pad's core pin, limit 1.2), and the
# test-mode pad its loads along the south strip (r16: 1.22 ns). Both
# nets are constant in the flow's constraints, and repair left them alone.
gad_buffer_pad_input scan_en_i sg13g2_buf_16 scan_enable_root
gad_buffer_pad_input test_mode_i sg13g2_buf_16 test_mode_root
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

# Setup first, then a second pass without buffering once the rebuffer
# chains that the first one strings along some paths are gone, and hold
# last. The buffer move is what strings them: in r8 it added 45 buffers
# over 50 passes at an unchanged worst slack.
estimate_parasitics -placement
repair_timing_helper -setup
gad_remove_rebuffer_chains
estimate_parasitics -placement
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split

set cells_before [llength [[ord::get_db_block] getInsts]]
gad_hold_classes "before hold repair" $::env(HOLD_SLACK_MARGIN)
repair_timing_helper -hold
gad_hold_classes "after hold repair" 0.0
utl::info FLW 895 "Hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells."

gad_join_strip
detailed_placement
# Legalization after repair moves some registers again.
if {[gad_move_clock_drivers 100] > 0} {
  gad_join_strip
  detailed_placement
}
check_placement -verbose
global_connect

source $::env(GAD_LIB_DIR)/clock_report.tcl
