# ============================================================================
# scan_replace.tcl
# Swap every flop for its scan twin
# ============================================================================

# On this platform scan_replace crashes once the power grid is built, so it
# runs at the end of the floorplan step. SCD and SCE stay open until the
# chains are stitched after global placement.
scan_replace

set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[string match "sg13g2_sdf*" $name]} {
    incr scan
  } elseif {[string match "sg13g2_df*" $name] || [string match "sg13g2_dl*" $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}

if {[llength $plain] > 0} {
  utl::error FLW 840 "[llength $plain] storage cells have no scan twin: [lrange $plain 0 9]"
}
utl::info FLW 841 "$scan scan flops after scan_replace."
