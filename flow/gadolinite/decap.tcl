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

# The kit's views give the decap cells no capacitance, so each cell is
# weighted by its area and the target is an area: a share of the rows.
set cells {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  lappend cells $name [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set target [expr {$::env(GAD_DECAP_PCT) / 100.0 * $row_area}]

# insert_decap places the cells where the static drop is largest.
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $target -cells $cells -net VDD
global_connect

set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "sg13g2_decap_*" [$master getName]]} {
    set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set share [expr {100.0 * $decap_area / $row_area}]
utl::info FLW 870 [format "Decap %.0f um2, %.2f%% of %.0f um2 of rows." $decap_area $share $row_area]
if {$share < $::env(GAD_DECAP_MIN_PCT)} {
  utl::error FLW 871 [format "Decap share %.2f%% is under %s%%." $share $::env(GAD_DECAP_MIN_PCT)]
}
