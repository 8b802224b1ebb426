# ============================================================================
# decap.tcl
# Decoupling capacitance ahead of detailed routing
# ============================================================================

set block [ord::get_db_block]

# Row area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# Decap is spread evenly over the free sites. insert_decap, which places by
# the static drop, stopped with "bad optional access" when asked for 6% of
# the rows at once, and its drop analysis crashed when run again after a
# first, smaller insertion (r3). So every free site is filled with decap
# first, and of those cells, in row order, only the target share is kept.
set target [expr {$::env(GAD_DECAP_PCT) / 100.0 * $row_area}]
# The placer must close every gap, so the narrow ones take fill cells,
# which go again at once: the fill stage after routing puts them back.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set placed {}
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[string match "DECAP_*" [$inst getName]]} {
    set master [$inst getMaster]
    if {![string match "sg13g2_decap_*" [$master getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    lassign [$inst getLocation] x y
    lappend placed [list $inst $y $x]
    set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set keep_share [expr {min(1.0, $target / $placed_area)}]
set credit 0.0
set decap_area 0.0
foreach item [lsort -integer -index 1 [lsort -integer -index 2 $placed]] {
  set inst [lindex $item 0]
  set credit [expr {$credit + $keep_share}]
  if {$credit >= 1.0} {
    set credit [expr {$credit - 1.0}]
    set master [$inst getMaster]
    set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  } else {
    odb::dbInst_destroy $inst
  }
}
global_connect

set share [expr {100.0 * $decap_area / $row_area}]
utl::info FLW 870 [format "Decap %.0f um2, %.2f%% of %.0f um2 of rows." $decap_area $share $row_area]
if {$share < $::env(GAD_DECAP_MIN_PCT)} {
  utl::error FLW 871 [format "Decap share %.2f%% is under %s%%." $share $::env(GAD_DECAP_MIN_PCT)]
}
