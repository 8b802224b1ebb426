# ============================================================================
# strip.tcl
# Cells placed in the south strip join its group before legalization
# ============================================================================

# The detailed placer keeps every cell outside a region's group out of the
# region. Repair and clock-tree buffers, delay cells and moved clock drivers
# join no group, so the ones put in the south strip were legalized above
# the bottom row of memories, 450 um from their loads: in r6 a leaf buffer
# there drove BIST flops in the strip across bank 6, and repair buffers of
# the BIST nets ended beside their drivers (clock slews of 330 ps, -7 ns of
# setup at the slow corner). Each free standard cell whose centre lies in
# the strip joins the strip's group before each legalization, and so stays.
proc gad_join_strip {} {
  set block [ord::get_db_block]
  set region [$block findRegion south_strip]
  if {$region == "NULL"} {
    return 0
  }
  set group [$block findGroup south_strip]
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] != "NULL" || [$inst getPlacementStatus] != "PLACED"} {
      continue
    }
    if {[[$inst getMaster] getType] != "CORE"} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  utl::info FLW 887 "$joined cells in the south strip joined its group."
  return $joined
}
