# ============================================================================
# place.tcl
# Setup repair and supply connections after placement
# ============================================================================

# The stock placement step only mends slew and capacitance, with the
# smallest buffers. Setup is repaired here, before legalization, so that
# the placed slack is judged on a sized netlist.
estimate_parasitics -placement
repair_timing_helper -setup

# Buffers from the repairs come without supply connections.
global_connect

# Spare groups keep their squares. Legalization treated them like any
# cell, and where a square's only row is a sliver above a macro's halo, the
# logic already packed there pushed the group out of its square (9 of 224
# squares in r6). A group outside the south strip, in a square with fewer
# than five rows under its stretch, gets an exclusive fence around the
# places that spares.tcl gave it, widened on each side by one site for each
# of its cells and by half a row above and below, so that the other cells
# make room.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array unset fence_box
array unset fence_cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+_\d+)_} $name -> prefix]} {
    continue
  }
  if {[$inst getGroup] != "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend fence_cells($prefix) $inst
  if {![info exists fence_box($prefix)]} {
    set fence_box($prefix) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $fence_box($prefix) x0 y0 x1 y1
    set fence_box($prefix) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(GAD_SPARE_PITCH_UM)]
set fenced 0
foreach prefix [array names fence_box] {
  lassign $fence_box($prefix) x0 y0 x1 y1
  # Only squares with fewer than five rows under the group's stretch: a
  # fence elsewhere only narrows the legalizer's choices.
  regexp {^spare_0*(\d+)_0*(\d+)$} $prefix -> column line
  set square_y0 [expr {[$core yMin] + $line * $pitch}]
  set square_y1 [expr {$square_y0 + $pitch}]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $square_y0 && [$box yMax] <= $square_y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      incr rows
    }
  }
  if {$rows >= 5} {
    continue
  }
  incr fenced
  set pad [expr {[llength $fence_cells($prefix)] * $site_width}]
  set region [odb::dbRegion_create $block ${prefix}_fence]
  odb::dbBox_create $region [expr {$x0 - $pad}] [expr {$y0 - 1890}] [expr {$x1 + $pad}] [expr {$y1 + 1890}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region ${prefix}_fence]
  foreach inst $fence_cells($prefix) {
    $group addInst $inst
  }
}
utl::info FLW 864 "$fenced spare groups fenced in squares of few rows."

# The legalizer places the fenced groups, which then stay FIRM where it put
# them, and the fences go: check_placement reads a fenced cell as outside
# its region even where it lies inside.
source $::env(GAD_LIB_DIR)/strip.tcl
gad_join_strip
if {$fenced > 0} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach region [$block getRegions] {
    if {![string match "spare_*_fence" [$region getName]]} {
      continue
    }
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        $inst setPlacementStatus FIRM
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
