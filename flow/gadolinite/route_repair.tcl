# ============================================================================
# route_repair.tcl
# Slew, capacitance and setup repair on global-route parasitics
# ============================================================================

# Placement parasitics follow the pins' bounding box, so a net that global
# routing takes around a memory reads light. In r6 the BIST sequencer,
# split across bank 6, drove such nets from 1x cells: a nand2_1 saw
# 87 fF at placement and 343 fF after extraction, and sign-off read -7.06 ns
# of setup at the slow corner where the flow had read none. Global-route
# parasitics see the detours (254 fF on that net). A trial on the r6 tree
# took the slow corner from -5.37 ns to -0.25 ns in 9 minutes this way.
# Hold is left alone here: it reads up to 0.26 ns worse at the fast corner
# than sign-off does, and was repaired after the tree.

source $::env(GAD_LIB_DIR)/util.tcl
source $::env(GAD_LIB_DIR)/strip.tcl
source $::env(GAD_LIB_DIR)/strip_antenna.tcl
source $::env(GAD_LIB_DIR)/macro_antenna.tcl
source $::env(GAD_LIB_DIR)/corner_rc.tcl

proc gad_route_repair_report {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 870 [format "%s: %s setup %.3f ns (TNS %.1f), hold %.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}

# Incremental global routing reroutes the nets that a repair or the
# legalizer changed.
proc gad_route_repair_legalize {} {
  global_route -start_incremental
  gad_join_strip
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
gad_corner_rc
estimate_parasitics -global_routing
gad_route_repair_report "global route"

repair_design -verbose -slew_margin 20 -cap_margin 20
gad_route_repair_legalize
gad_route_repair_report "slew and capacitance repaired"

# No buffer move: in r8 it strung 33 single-load rebuffer cells (3.9 ns)
# along a bank merge path that lies within 40 um, and sign-off read
# -0.61 ns there. Removing them with the routes live crashes the router.
repair_timing -setup -verbose -setup_margin 0.0 -repair_tns 100 \
  -sequence unbuffer,sizeup,swap,clone,split
gad_route_repair_legalize
gad_route_repair_report "setup repaired"

# Slew again, with a wider margin: the setup repair removes buffers, and
# global-route parasitics read some nets light. In r16 a nand2_1 of the
# BIST collars drove 720 um at 2.65 ns after the setup repair (limit
# 2.507), and an o21ai_1 in the south strip that drives the video reset
# across the bank row read 1.98 ns here and 2.64 ns once extracted.
repair_design -verbose -slew_margin 30 -cap_margin 20
gad_route_repair_legalize
gad_route_repair_report "slew and capacitance repaired again"

# Antennas last, on the final global routes: first a diode beside each
# gate in the south strip that a long net reaches (strip_antenna.tcl gives the
# reason) and a diode at each input of a memory or pad cell and beside each
# gate that one drives (macro_antenna.tcl gives the reason), then the
# router's own repair.
global_route -start_incremental
gad_strip_antenna_diodes 200 sg13g2_antennanp
set halo_um [tcl::mathfunc::max {*}$::env(GAD_MACRO_HALO)]
set pin_diodes [gad_macro_antenna_diodes sg13g2_antennanp $halo_um]
detailed_placement
gad_macro_antenna_far $pin_diodes [expr {3 * $halo_um}]
global_route -end_incremental
repair_antennas -iterations $::env(GAD_ANTENNA_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
