# ============================================================================
# readout_delay.tcl
# Delay lines ahead of the readout output pads
# ============================================================================

# The readout outputs and rd_clk_o leave on the same clk_core edge, so at
# the pins the data would change with the clock edge, and the output pad
# falls about 1 ns faster than it rises. Without a delay, hold at the
# receiver missed by 2.0 ns at the slow corner and 1.25 ns at the fast one
# (r1, one corner at a time), with 8.6 ns of setup to spare. A line of
# delay cells in each output centres the data in its window: six
# dlygate4sd3 cells add about 4.2 ns at the slow corner and 1.8 ns at the
# fast one.
set block [ord::get_db_block]
set cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set stages $::env(GAD_READOUT_DELAY_CELLS)

set ports {rd_valid_o rd_sof_o rd_stale_o}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ports "rd_data_o\[$bit\]"
}

foreach port $ports {
  set pad [gad_pad_of_port $port]
  set input [$pad findITerm c2p]
  set net [$input getNet]
  set driver [lindex [lsearch -inline -all -not [$net getITerms] $input] 0]
  lassign [gad_inst_center [$driver getInst]] x y
  set site [[lindex [$block getRows] 0] getSite]

  $input disconnect
  set previous $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "readout_delay_[regsub -all {[\[\]]} $port _]$stage"
    set delay [odb::dbInst_create $block $cell $name]
    $delay setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${name}_net"]
    [$delay findITerm X] connect $previous
  }
  $input connect $previous
}

# Supplies first: global_connect skips a cell once it is dont_touch.
global_connect
foreach inst [$block getInsts] {
  if {[string match "readout_delay_*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 890 "[llength $ports] readout outputs delayed by $stages cells each."
