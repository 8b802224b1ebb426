# ============================================================================
# strip_antenna.tcl
# Antenna diodes for the south strip's gates, ahead of detailed routing
# ============================================================================

# Antenna diodes beside the strip's gates on long nets. A gate in the strip
# whose net comes from more than min_um away gathers the long run of
# Metal2 that enters the strip. The router's antenna repair put the diodes
# for such a gate outside the strip, since a cell of no group cannot be
# legalized in the strip's region: in r13 to r16 five diodes of net _06203_
# stood 430 um from the o21ai that they were meant for, next to its driver,
# and its Metal2 ratio stayed at 307 (limit 200). Each such gate gets one
# diode beside it, in the strip's group, ahead of the router.
proc gad_strip_antenna_diodes {min_um cell_name} {
  set block [ord::get_db_block]
  set group [$block findGroup south_strip]
  if {$group == "NULL"} {
    return 0
  }
  set master [[ord::get_db] findMaster $cell_name]
  set site [[lindex [$block getRows] 0] getSite]
  set limit [ord::microns_to_dbu $min_um]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      continue
    }
    lassign [gad_inst_center $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getGroup] == "NULL" || [[$inst getGroup] getName] != "south_strip"} {
        continue
      }
      if {[[$inst getMaster] getType] != "CORE"} {
        continue
      }
      lassign [gad_inst_center $inst] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      set name "strip_antenna_$inserted"
      set diode [odb::dbInst_create $block $master $name]
      [$diode findITerm A] connect $net
      set box [$inst getBBox]
      $diode setLocation [$box xMax] [expr {[$box yMin] - [$box yMin] % [$site getHeight]}]
      $diode setPlacementStatus PLACED
      $group addInst $diode
      incr inserted
    }
  }
  global_connect
  utl::info FLW 904 "$inserted antenna diodes beside gates in the south strip on nets from over $min_um um."
  return $inserted
}
