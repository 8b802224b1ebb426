# ============================================================================
# macros.tcl
# SRAM rows, keep-outs and channel blockages
# ============================================================================

source $::env(GAD_LIB_DIR)/util.tcl

set block [ord::get_db_block]
lassign [gad_core_box] core_llx core_lly core_urx core_ury
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set site [gad_core_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc macro_size {name} {
  set master [[gad_find_inst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] \
               [ord::dbu_to_microns [$master getHeight]]]
}

# Hook scripts run inside a procedure, so the grid is held in globals.
set ::grid [list $core_llx $core_lly $site_width $row_height]

# Lower-left corner on the placement grid
proc snap_x {x direction} {
  lassign $::grid llx lly width height
  set sites [expr {($x - $llx) / $width}]
  set sites [expr {$direction == "down" ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
  return [expr {$llx + $sites * $width}]
}

proc snap_y {y direction} {
  lassign $::grid llx lly width height
  set rows [expr {($y - $lly) / $height}]
  set rows [expr {$direction == "down" ? floor($rows + 1e-6) : ceil($rows - 1e-6)}]
  return [expr {$lly + $rows * $height}]
}

set ::placed {}
proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  lappend ::placed $name
}

# ----------------------------------------------------------------------------
# Row heights and corridors
# ----------------------------------------------------------------------------

set bank     u_bank%d.u_sram.u_macro
set age      u_age_plane.u_sram.u_macro
set sine     u_projection.u_sine.u_macro

lassign [macro_size [format $bank 0]] bank_width bank_height
lassign [macro_size $age]  age_width  age_height
lassign [macro_size $sine] sine_width sine_height

# Rows 2 and 3 sit back to back between the two corridors, so the corridors
# share what the four rows and the south strip leave of the core height.
set row2_height [expr {max($bank_height, $age_height)}]
set free_height [expr {($core_ury - $core_lly) - $::env(GAD_SOUTH_STRIP_UM) \
                       - 2 * $bank_height - $row2_height - $sine_height}]
set corridor [expr {$free_height / 2.0}]
if {$corridor < $::env(GAD_CORRIDOR_MIN_UM)} {
  utl::error FLW 830 "Corridors of $corridor um are below $::env(GAD_CORRIDOR_MIN_UM) um."
}

# ----------------------------------------------------------------------------
# Row 1: banks 0 to 2, pins south to corridor A
# ----------------------------------------------------------------------------

# Bank 0 starts at the core's west edge and bank 1 after the clock gap,
# centred on the clock pad. Bank 2 ends at the core's east edge.
set row1_y [snap_y [expr {$core_ury - $bank_height}] down]

set clock_pad [gad_pad_of_port clk_i]
set clock_box [$clock_pad getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]

place_sram [format $bank 0] [snap_x $core_llx up] $row1_y R0
place_sram [format $bank 1] [snap_x [expr {$clock_x + $::env(GAD_CLOCK_GAP_UM) / 2.0}] up] $row1_y R0
place_sram [format $bank 2] [snap_x [expr {$core_urx - $bank_width}] down] $row1_y R0

# ----------------------------------------------------------------------------
# Row 2: bank 3 and the age plane, pins north to corridor A
# ----------------------------------------------------------------------------

# Row 2 is centred with a gap of two halos, which leaves the west strip
# (ingress and projection) and the east strip (readout).
set row2_width [expr {$bank_width + 2 * $halo_x + $age_width}]
set strip [expr {(($core_urx - $core_llx) - $row2_width) / 2.0}]
set row2_top [expr {$row1_y - $corridor}]

place_sram [format $bank 3] [snap_x [expr {$core_llx + $strip}] down] \
  [snap_y [expr {$row2_top - $bank_height}] down] MX
place_sram $age [snap_x [expr {$core_urx - $strip - $age_width}] up] \
  [snap_y [expr {$row2_top - $age_height}] down] MX

# ----------------------------------------------------------------------------
# Row 3: sine table and bank 4, pins south to corridor B
# ----------------------------------------------------------------------------

set row2_bottom [ord::dbu_to_microns [[[gad_find_inst $age] getBBox] yMin]]
set row3_y [snap_y [expr {$row2_bottom - $sine_height}] down]

place_sram $sine [snap_x [expr {$core_llx + $strip}] down] $row3_y R0
place_sram [format $bank 4] [snap_x [expr {$core_urx - $strip - $bank_width}] up] $row3_y R0

# ----------------------------------------------------------------------------
# Row 4: banks 5 to 7, pins north to corridor B
# ----------------------------------------------------------------------------

set row4_y [snap_y [expr {$core_lly + $::env(GAD_SOUTH_STRIP_UM)}] up]
set row4_gap [expr {(($core_urx - $core_llx) - 3 * $bank_width) / 2.0}]

foreach index {5 6 7} {
  set x [expr {$core_llx + ($index - 5) * ($bank_width + $row4_gap)}]
  place_sram [format $bank $index] [snap_x $x [expr {$index == 7 ? "down" : "up"}]] $row4_y MX
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach inst [gad_macros] {
  if {[lsearch -exact $::placed [$inst getName]] < 0} {
    utl::error FLW 831 "Macro [$inst getName] has no place in the rows."
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut a halo wide around every macro, so no cell is placed there.
# Pieces of row narrower than the 75.6 um TopMetal1 stripe pitch go too,
# because no stripe would reach their rails.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 80

# The macro widths are no whole number of sites, so the cut rows beside
# them start off the core's site grid. Each such row starts again at the
# next site of the grid, or the detailed placer finds cells off their sites.
set core_x [[$block getCoreArea] xMin]
set step   [$site getWidth]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set offset [expr {($x - $core_x) % $step}]
  if {$offset == 0} {
    continue
  }
  set shift [expr {$step - $offset}]
  set sites [expr {[$row getSiteCount] - int(ceil(double($shift) / $step))}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + $shift}] $y $orient HORIZONTAL $sites $step
}

# The channels between neighbouring macros of a row are narrow and open on
# a corridor. Soft blockages over each channel and a halo deep into the
# corridor keep the placer from packing logic into their mouths.
set channels {}
foreach row [list \
    [list [format $bank 0] [format $bank 1] [format $bank 2]] \
    [list [format $bank 3] $age] \
    [list $sine [format $bank 4]] \
    [list [format $bank 5] [format $bank 6] [format $bank 7]]] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box  [[gad_find_inst $left] getBBox]
    set right_box [[gad_find_inst $right] getBBox]
    set x1 [$left_box xMax]
    set x2 [$right_box xMin]
    set y1 [expr {min([$left_box yMin], [$right_box yMin])}]
    set y2 [expr {max([$left_box yMax], [$right_box yMax])}]
    set width [ord::dbu_to_microns [expr {$x2 - $x1}]]
    if {$width > 4 * $halo_x} {
      continue
    }
    set depth [ord::microns_to_dbu $halo_y]
    set y1 [expr {max($y1 - $depth, [ord::microns_to_dbu $core_lly])}]
    set y2 [expr {min($y2 + $depth, [ord::microns_to_dbu $core_ury])}]
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    lappend channels "$left $right [format %.1f $width]"
  }
}

# ----------------------------------------------------------------------------
# South strip
# ----------------------------------------------------------------------------

# SPI, BIST and the clock and reset block go beneath row 4, next to their
# pads. Flat synthesis keeps the unit names on storage cells only, so each
# unit's logic is the cells whose loads all lie in the unit, grown backwards
# from its storage cells.
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && \
      [regexp {^(u_spi|u_bist|u_clock_reset)\.} [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
set seeds [dict size $members]
set pending [dict values $members]
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] == "NULL"} {
      continue
    }
    foreach driver [[$input getNet] getITerms] {
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {![$driver isOutputSignal] || [$master isSequential] || \
          [$master getType] != "CORE" || [dict exists $members [$cell getName]]} {
        continue
      }
      set inside 1
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        dict set members [$cell getName] $cell
        lappend pending $cell
      }
    }
  }
}

# An inclusive region: the units stay in the strip, and repair buffers and
# other cells may still use it.
set strip_top [expr {[[[gad_find_inst [format $bank 5]] getBBox] yMin] - \
                     [ord::microns_to_dbu $halo_y]}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block south_strip]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region south_strip]
dict for {name inst} $members {
  $group addInst $inst
}

set report [open $::env(REPORTS_DIR)/2_macro_rows.rpt w]
puts $report [format "south_strip      %6d cells, %d of them storage" [dict size $members] $seeds]
puts $report [format "corridor_um      %9.2f" $corridor]
puts $report [format "strip_um         %9.2f" $strip]
puts $report [format "row4_gap_um      %9.2f" $row4_gap]
foreach name $::placed {
  set inst [gad_find_inst $name]
  set box [$inst getBBox]
  puts $report [format "%-28s %-3s %9.3f %9.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
foreach channel $channels {
  puts $report "channel $channel"
}
close $report
