# ============================================================================
# floorplan.tcl
# Core and die size from cell and macro area
# ============================================================================

source $::env(GAD_LIB_DIR)/util.tcl

set block [ord::get_db_block]
set site  [gad_core_site]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Core area
# ----------------------------------------------------------------------------

set macro_area 0.0
foreach inst [gad_macros] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * \
                                      [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area $::env(GAD_CELL_AREA_UM2)
set core_area [expr {($cell_area + $macro_area) / ($::env(GAD_UTILIZATION) / 100.0)}]
set core_side [expr {sqrt($core_area)}]

set core_width  [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# ----------------------------------------------------------------------------
# Die area
# ----------------------------------------------------------------------------

# The die is square and a whole number of 10 um, so that the pad rows are
# whole micrometres long. The core sits in its centre, on the site grid,
# and the die grows by 10 um until the grid leaves the margin on every side.
set margin $::env(GAD_CORE_TO_DIE_UM)
set die_side [expr {ceil((max($core_width, $core_height) + 2 * $margin) / 10.0) * 10.0}]

proc centred {die_side size pitch margin} {
  set origin [expr {round(($die_side - $size) / 2.0 / $pitch) * $pitch}]
  return [expr {max($origin, ceil($margin / $pitch) * $pitch)}]
}

while 1 {
  set core_x [centred $die_side $core_width $site_width $margin]
  set core_y [centred $die_side $core_height $row_height $margin]
  set margins [list \
    $core_x \
    $core_y \
    [expr {$die_side - $core_x - $core_width}] \
    [expr {$die_side - $core_y - $core_height}]]
  if {[tcl::mathfunc::min {*}$margins] >= $margin - 1e-6} {
    break
  }
  set die_side [expr {$die_side + 10.0}]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_floorplan_size.rpt w]
puts $report [format "macro_area_um2      %12.1f" $macro_area]
puts $report [format "cell_area_um2       %12.1f" $cell_area]
puts $report [format "utilization_pct     %12.1f" $::env(GAD_UTILIZATION)]
puts $report [format "core_um             %12.3f x %.3f" $core_width $core_height]
puts $report [format "die_um              %12.3f x %.3f" $die_side $die_side]
puts $report [format "core_to_die_min_um  %12.3f" [tcl::mathfunc::min {*}$margins]]
close $report

utl::info FLW 802 "Core $::env(CORE_AREA), die $::env(DIE_AREA)."
