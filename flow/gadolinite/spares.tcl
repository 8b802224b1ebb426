# ============================================================================
# spares.tcl
# Tied-off spare groups on a 150 um grid
# ============================================================================

source $::env(GAD_LIB_DIR)/util.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set pitch $::env(GAD_SPARE_PITCH_UM)

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell == "NULL"} {
    utl::error FLW 860 "Cell $name not found."
  }
  return $cell
}

# One group: the gates, two scan flops and the ties that hold their inputs.
# A tie drives at most eight inputs, the kit's fanout limit.
set group_cells {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  mux2_0  sg13g2_mux2_1
  flop_0  sg13g2_sdfrbpq_1
  flop_1  sg13g2_sdfrbpq_1
  tielo_0 sg13g2_tielo
  tielo_1 sg13g2_tielo
  tiehi_0 sg13g2_tiehi
}
set low_inputs {
  tielo_0 {nand2_0 A nand2_0 B nand2_1 A nand2_1 B nor2_0 A nor2_0 B nor2_1 A nor2_1 B}
  tielo_1 {inv_0 A inv_1 A mux2_0 A0 mux2_0 A1 mux2_0 S flop_0 D flop_1 D}
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Spare flops hang on the net that clocks the most flops: the core clock
# ahead of any clock gate, which the tree builder takes in.
set clock_net NULL
set most 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "CLK"
        && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > $most} {
    set most $sinks
    set clock_net $net
  }
}
utl::info FLW 861 "Spare flops clocked from net [$clock_net getName], which clocks $most flops."

# ----------------------------------------------------------------------------
# Squares that hold rows
# ----------------------------------------------------------------------------

lassign [gad_core_box] core_llx core_lly core_urx core_ury
set columns [expr {int(ceil(($core_urx - $core_llx) / $pitch))}]
set lines   [expr {int(ceil(($core_ury - $core_lly) / $pitch))}]

# For each square, a stretch of row that the group fits takes it, the one
# nearest the square's middle, so that legalization keeps the group inside
# (r5: groups started near a square's edge moved across it). Where no
# stretch is long enough, the longest is taken and the group wraps onto the
# rows towards the middle.
set fit_um 60.0
set squares {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$core_llx + $column * $pitch}]
    set y0 [expr {$core_lly + $line * $pitch}]
    set x1 [expr {min($x0 + $pitch, $core_urx)}]
    set y1 [expr {min($y0 + $pitch, $core_ury)}]
    set best {}
    set best_length 0
    set best_distance 0
    set middle [expr {($y0 + $y1) / 2.0}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_y0 [ord::dbu_to_microns [$box yMin]]
      set row_y1 [ord::dbu_to_microns [$box yMax]]
      if {$row_y0 < $y0 || $row_y1 > $y1} {
        continue
      }
      set from [expr {max($x0, [ord::dbu_to_microns [$box xMin]])}]
      set to   [expr {min($x1, [ord::dbu_to_microns [$box xMax]])}]
      set length [expr {min($to - $from, $fit_um)}]
      set distance [expr {abs(($row_y0 + $row_y1) / 2.0 - $middle)}]
      if {$length > $best_length || ($length == $best_length && $length > 0 && $distance < $best_distance)} {
        set best_length $length
        set best_distance $distance
        set best [list $from $to $row_y0 [expr {$row_y0 < $middle ? 1 : -1}]]
      }
    }
    if {$best_length > 0} {
      lappend squares [list $column $line {*}$best]
    }
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Every flop joins a scan chain. The chains must be of equal length, so the
# last groups take one more flop until the flop count divides evenly.
set flops 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    incr flops
  }
}
set total [expr {$flops + 2 * [llength $squares]}]
set chains $::env(GAD_SCAN_CHAINS)
set extra_flops [expr {($chains - $total % $chains) % $chains}]

set enable_net [gad_pad_core_net [gad_pad_of_port scan_en_i] p2c]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set strip [$block findRegion south_strip]
if {$strip != "NULL"} {
  set strip_group [$block findGroup south_strip]
  set strip_top [ord::dbu_to_microns [[lindex [$strip getBoundaries] 0] yMax]]
}

set index 0
foreach square $squares {
  lassign $square column line from to row_y direction
  set prefix [format "spare_%02d_%02d" $column $line]

  set cells $group_cells
  if {$index >= [llength $squares] - $extra_flops} {
    lappend cells flop_2 sg13g2_sdfrbpq_1
  }

  # Cells side by side from the middle of the row stretch, continued on the
  # rows above where the stretch is short. Detailed placement makes them
  # legal.
  set width 0
  foreach {kind cell} $cells {
    set width [expr {$width + [ord::dbu_to_microns [[master $cell] getWidth]]}]
  }
  set start [expr {max($from, ($from + $to - $width) / 2.0)}]
  set start [expr {$site_width * ceil($start / $site_width)}]
  set x $start

  array unset member
  foreach {kind cell} $cells {
    set cell_width [ord::dbu_to_microns [[master $cell] getWidth]]
    if {$x + $cell_width > $to && $x > $start} {
      set x $start
      set row_y [expr {$row_y + $direction * $row_height}]
    }
    set member($kind) [odb::dbInst_create $block [master $cell] "${prefix}_$kind"]
    $member($kind) setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
    $member($kind) setPlacementStatus PLACED
    set x [expr {$x + $cell_width}]
  }

  # Groups in the south strip join its region, which other cells leave.
  if {$strip != "NULL" && $row_y < $strip_top} {
    foreach {kind cell} $cells {
      $strip_group addInst $member($kind)
    }
  }

  # Tie-offs
  foreach {tie loads} $low_inputs {
    set net [odb::dbNet_create $block "${prefix}_${tie}_net"]
    [$member($tie) findITerm L_LO] connect $net
    foreach {kind pin} $loads {
      [$member($kind) findITerm $pin] connect $net
    }
  }
  set high [odb::dbNet_create $block "${prefix}_tiehi_0_net"]
  [$member(tiehi_0) findITerm L_HI] connect $high

  foreach kind {flop_0 flop_1 flop_2} {
    if {![info exists member($kind)]} {
      continue
    }
    if {$kind == "flop_2"} {
      [$member($kind) findITerm D] connect [[$member(flop_0) findITerm D] getNet]
    }
    [$member($kind) findITerm RESET_B] connect $high
    [$member($kind) findITerm CLK] connect $clock_net
    [$member($kind) findITerm SCE] connect $enable_net
  }

  incr index
}

# Supplies first, since global_connect skips a cell once it is dont_touch.
# Gates and ties are then kept from repair. The flops stay free, because the
# tree builder stops on a flop that is marked dont_touch.
global_connect
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && ![string match "*_flop_*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

utl::info FLW 862 "[llength $squares] spare groups in a $columns x $lines grid of $pitch um, $extra_flops extra spare flops."
