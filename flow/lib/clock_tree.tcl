# ============================================================================
# clock_tree.tcl
# Core clock tree built level by level from the floorplan
# ============================================================================

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# The nearest free point, on a row. Rows are cut a halo wide around the
# macros and left out of narrow gaps between them, so a point off the rows
# is searched for on squares around it, 10 um apart.
proc gad_tree_rows {} {
  set rows [[ord::get_db_block] getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set spans {}
  foreach row $rows {
    set box [$row getBBox]
    dict lappend spans [expr {([$box yMin] - $bottom) / $height}] [list [$box xMin] [$box xMax]]
  }
  set ::gad_tree_row_origin [list $bottom $height]
  set ::gad_tree_row_spans $spans
}

proc gad_tree_is_free {x y} {
  set margin [ord::microns_to_dbu 4]
  lassign $::gad_tree_row_origin bottom height
  set index [expr {int(floor(double($y - $bottom) / $height))}]
  if {![dict exists $::gad_tree_row_spans $index]} {
    return 0
  }
  foreach span [dict get $::gad_tree_row_spans $index] {
    lassign $span x1 x2
    if {$x >= $x1 + $margin && $x <= $x2 - $margin} {
      return 1
    }
  }
  return 0
}

proc gad_tree_free_point {x y} {
  if {[gad_tree_is_free $x $y]} {
    return [list $x $y]
  }
  set step [ord::microns_to_dbu 10]
  for {set ring 1} {$ring <= 100} {incr ring} {
    set best {}
    set reach [expr {$ring * $step}]
    for {set offset -$reach} {$offset <= $reach} {incr offset $step} {
      foreach {dx dy} [list $offset -$reach $offset $reach -$reach $offset $reach $offset] {
        set candidate_x [expr {$x + $dx}]
        set candidate_y [expr {$y + $dy}]
        if {[gad_tree_is_free $candidate_x $candidate_y]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best == {} || $distance < [lindex $best 0]} {
            set best [list $distance $candidate_x $candidate_y]
          }
        }
      }
    }
    if {$best != {}} {
      return [lrange $best 1 2]
    }
  }
  utl::error FLW 903 "No free place for a clock buffer within 1 mm of ($x, $y)."
}

# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

# An item is an input pin to be clocked: {iterm x y}, in dbu.
proc gad_tree_item {iterm} {
  lassign [gad_inst_center [$iterm getInst]] x y
  return [list $iterm $x $y]
}

# Items split into groups of at most fanout. Where the items leave an
# empty band wider than gap across one axis, as a macro row does, the cut
# goes there, so that no group spans a macro. Elsewhere they are halved
# along the longer side of their box, which keeps each group compact.
proc gad_tree_split {items fanout gap} {
  set count [llength $items]
  if {$count <= 1} {
    return [list $items]
  }
  set best 0
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $items]
    for {set index 1} {$index < $count} {incr index} {
      set width [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$width > $best} {
        set best $width
        set cut [list $axis $index]
      }
    }
  }
  if {$best > $gap} {
    lassign $cut axis index
    set sorted [lsort -integer -index $axis $items]
    return [concat [gad_tree_split [lrange $sorted 0 [expr {$index - 1}]] $fanout $gap] \
                   [gad_tree_split [lrange $sorted $index end] $fanout $gap]]
  }
  if {$count <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set low [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [gad_tree_split [lrange $sorted 0 [expr {$low - 1}]] $fanout $gap] \
                 [gad_tree_split [lrange $sorted $low end] $fanout $gap]]
}

# A buffer at the centre of its group's box, or at place, moved onto a row,
# driving the group on a net of its own. Returns the buffer's input item.
proc gad_tree_buffer {group master name {place {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set xs {}
  set ys {}
  foreach item $group {
    lassign $item iterm x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {$place != {}} {
    lassign $place x y
  }
  lassign [gad_tree_free_point $x $y] x y
  set site [[lindex [$block getRows] 0] getSite]
  set box [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$x - $box / 2 - ($x - $box / 2) % [$site getWidth]}] \
                      [expr {$y - $y % [$site getHeight]}]
  $buffer setPlacementStatus PLACED
  dict set ::gad_tree_places $name [list $x $y]
  incr ::gad_tree_buffers
  return [list [$buffer findITerm A] $x $y]
}

# One level: items in groups of at most fanout, a buffer over each group
proc gad_tree_level {items fanout master prefix} {
  set inputs {}
  set index 0
  foreach group [gad_tree_split $items $fanout $::gad_tree_gap] {
    lappend inputs [gad_tree_buffer $group $master "${prefix}_$index"]
    incr index
  }
  return $inputs
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

# Loads of the core clock's root net by kind: registers, clock gates,
# memory clock pins by macro, and the test side of the clock multiplexers.
proc gad_tree_sinks {net} {
  set sinks [dict create register {} gate {} memory {} mux {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] == "BLOCK"} {
      dict lappend sinks memory $iterm
    } elseif {[string match "sg13g2_slgcp_*" $name]} {
      dict lappend sinks gate $iterm
    } elseif {[string match "sg13g2_mux2_*" $name]} {
      dict lappend sinks mux $iterm
    } elseif {[string match "sg13g2_sdf*" $name]} {
      dict lappend sinks register $iterm
    } else {
      utl::error FLW 900 "Core clock load [$inst getName] ($name) is of no known kind."
    }
  }
  return $sinks
}

# Moves a clock gate to the middle of the loads that it drives
proc gad_place_among {inst loads} {
  set xs {}
  set ys {}
  foreach item $loads {
    lassign $item load x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [gad_tree_free_point $x $y] x y
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  $inst setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
  $inst setPlacementStatus PLACED
}

# A copy of a clock gate on the same enable, test enable and clock, placed
# among the loads that it takes over. Returns its clock input.
proc gad_clone_gate {gate loads clock_net name} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm CLK] connect $clock_net
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach item $loads {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  gad_place_among $clone $loads
  incr ::gad_tree_clones
  return [$clone findITerm CLK]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Every register of the core clock sits the same number of stages below the
# root. The top is an H-tree over the core: each node halves its box, across
# x and y by turns, and drives the nodes at the centres of the two halves,
# so that the branches of one level are about equally long. A box is cut at
# a macro row rather than at its middle where the row lies in its middle
# half, which keeps the south strip and each corridor in boxes of their
# own (trial t22). Below each of its
# leaf boxes the sinks are clustered level by level up to a fixed height,
# and the leaf node drives those local roots.
#
# Items are grouped by their height, the stages from their input pin down
# to the registers. A gated branch enters as high as it is deep. Its clock
# gate drives one buffer beside it: driving the branch itself, the gate of
# a history register file took 0.8 ns with a 0.86 ns slew (trial t21).
# Memory clock pins get a buffer of their own that enters two stages above
# the registers, which keeps their lead.
proc gad_build_core_tree {root_net cells fanout prefix depth local_height} {
  set ::gad_tree_buffers 0
  set ::gad_tree_clones 0
  set ::gad_tree_split_boxes {}
  set ::gad_tree_places {}
  gad_tree_rows
  set ::gad_tree_gap [ord::microns_to_dbu 150]
  set sinks [gad_tree_sinks $root_net]
  set items [lmap iterm [dict get $sinks register] {concat [gad_tree_item $iterm] 0}]

  # Gated branches. A gate of more registers than two levels take is cloned,
  # so that no branch enters above the local roots.
  set gates {}
  foreach iterm [dict get $sinks gate] {
    set gate [$iterm getInst]
    set loads {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [gad_tree_item $load]
      }
    }
    if {[llength $loads] <= $fanout * $fanout} {
      lappend gates [list $iterm $loads]
      continue
    }
    # The gate keeps the first group and moves to it, because the placer put
    # it among all its loads. Left there, the gate of the projection header
    # drove its branch buffer 463 um away with a slew of 0.75 ns (run r24).
    set groups [gad_tree_split $loads [expr {$fanout * $fanout}] $::gad_tree_gap]
    gad_place_among $gate [lindex $groups 0]
    lappend gates [list $iterm [lindex $groups 0]]
    set index 1
    foreach group [lrange $groups 1 end] {
      lappend gates [list [gad_clone_gate $gate $group $root_net "[$gate getName]_clone$index"] $group]
      incr index
    }
  }

  foreach entry $gates {
    lassign $entry iterm loads
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set height 0
    while {[llength $loads] > $fanout} {
      set master [lindex $cells [expr {min($height, [llength $cells] - 1)}]]
      set loads [gad_tree_level $loads $fanout $master "${prefix}_gate[$gate getId]_$height"]
      incr height
    }
    lassign [gad_inst_center $gate] x y
    set driver [gad_tree_buffer $loads [lindex $cells 1] "${prefix}_gate[$gate getId]_driver" [list $x $y]]
    [lindex $driver 0] connect $gated
    if {$height + 2 > $local_height} {
      utl::error FLW 908 "Clock gate [$gate getName] has [llength [$gated getITerms]] loads, too many to enter a local tree of height $local_height."
    }
    lappend items [concat [gad_tree_item $iterm] [expr {$height + 2}]]
  }

  # Memory clock pins, one buffer for each macro beside its pins
  set by_macro {}
  foreach iterm [dict get $sinks memory] {
    lassign [$iterm getAvgXY] found x y
    dict lappend by_macro [[$iterm getInst] getName] [list $iterm $x $y]
  }
  set index 0
  dict for {macro pins} $by_macro {
    lappend items [concat [gad_tree_buffer $pins [lindex $cells 1] "${prefix}_memory_$index"] 3]
    incr index
  }

  # Test side of the clock multiplexers, as high as a local tree goes. In
  # shift the multiplexer and the video or SPI tree below it come on top,
  # and entered at height 3 the falling-edge SPI flip-flop arrived 1.243 ns
  # after the clk_core mean (run r21, port skew limit 1.2 ns).
  foreach iterm [dict get $sinks mux] {
    lappend items [concat [gad_tree_item $iterm] 4]
  }

  set core [[ord::get_db_block] getCoreArea]
  set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set ::gad_tree_local {}
  set root [lindex [gad_tree_node $box $items 0 $depth $cells $fanout $local_height "${prefix}_h"] 0]
  dict for {height count} $::gad_tree_local {
    utl::info FLW 906 "Core clock tree local height $height: $count buffers."
  }
  utl::info FLW 909 "Core clock tree: $::gad_tree_clones clock gates cloned."
  dict for {box count} $::gad_tree_split_boxes {
    utl::info FLW 911 "Clock tree box $box: local roots under $count buffers."
  }
  utl::info FLW 901 "Core clock tree: $::gad_tree_buffers buffers, [expr {$depth + $local_height + 1}] stages from root to registers."
  return $root
}

# One node of the H-tree over box. Returns the input items of its buffers:
# one, none for a box without sinks, or for a leaf box with more local roots
# than the fanout, one for each group of roots. Those buffers stand side by
# side at the box's centre and hang from the parent node, so their branches
# keep the depth of the others.
proc gad_tree_node {box items level depth cells fanout local_height name {parent {}}} {
  if {[llength $items] == 0} {
    return {}
  }
  # The node stands at its box's centre, whatever the spread of its loads,
  # so that sibling branches keep their length, moved onto a row and, where
  # its branch would cross a macro row, sideways to a gap in that row.
  lassign $box x1 y1 x2 y2
  set place [gad_tree_free_point [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  if {$parent != {}} {
    set place [gad_tree_free_point {*}[gad_tree_reachable $place $parent]]
  }
  if {$level == $depth} {
    set children [gad_tree_local $items $cells $fanout $local_height $name]
    if {[llength $children] > $fanout} {
      set inputs {}
      set index 0
      foreach group [gad_tree_split $children $fanout $::gad_tree_gap] {
        lappend inputs [gad_tree_buffer $group [lindex $cells end] "${name}_$index" $place]
        incr index
      }
      dict incr ::gad_tree_split_boxes $name [llength $inputs]
      return $inputs
    }
  } else {
    set axis [expr {$level % 2 == 0 ? 1 : 2}]
    set middle [gad_tree_band_cut $items $axis [expr {$axis == 1 ? $x1 : $y1}] [expr {$axis == 1 ? $x2 : $y2}]]
    set low {}
    set high {}
    foreach item $items {
      if {[lindex $item $axis] < $middle} {
        lappend low $item
      } else {
        lappend high $item
      }
    }
    set boxes [expr {$axis == 1 ? [list [list $x1 $y1 $middle $y2] [list $middle $y1 $x2 $y2]] \
                                : [list [list $x1 $y1 $x2 $middle] [list $x1 $middle $x2 $y2]]}]
    set children {}
    foreach half [list $low $high] half_box $boxes suffix {0 1} {
      lappend children {*}[gad_tree_node $half_box $half [expr {$level + 1}] $depth $cells $fanout $local_height \
                                            $name$suffix $place]
    }
    if {[llength $children] > $fanout} {
      utl::error FLW 910 "Clock tree node $name has [llength $children] children, over the fanout of $fanout."
    }
  }

  return [list [gad_tree_buffer $children [lindex $cells end] $name $place]]
}

# Where a box spans a band without sinks wider than the gap, a macro row,
# the box is cut there rather than at its middle, provided the band lies in
# the middle half.
proc gad_tree_band_cut {items axis low high} {
  set middle [expr {($low + $high) / 2}]
  set quarter [expr {($high - $low) / 4}]
  set values [lsort -integer [lmap item $items {lindex $item $axis}]]
  set best 0
  set cut $middle
  foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
    set band_low  [expr {max($a, $middle - $quarter)}]
    set band_high [expr {min($b, $middle + $quarter)}]
    if {$b - $a > $::gad_tree_gap && $band_high > $band_low && $b - $a > $best} {
      set best [expr {$b - $a}]
      set cut [expr {($a + $b) / 2}]
    }
  }
  return $cut
}

# A node below or above its parent across a macro row moves sideways to
# the nearest gap in the row, since Metal4 may not cross a memory.
proc gad_tree_reachable {place parent} {
  lassign $place x y
  lassign $parent parent_x parent_y
  set low  [expr {min($y, $parent_y)}]
  set high [expr {max($y, $parent_y)}]
  set step [ord::microns_to_dbu 10]
  for {set offset 0} {$offset < [ord::microns_to_dbu 1500]} {incr offset $step} {
    foreach candidate [list [expr {$x - $offset}] [expr {$x + $offset}]] {
      set clear 1
      foreach macro [gad_macros] {
        set box [$macro getBBox]
        if {$candidate > [$box xMin] && $candidate < [$box xMax] && $high > [$box yMin] && $low < [$box yMax]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $candidate $y]
      }
    }
  }
  return $place
}

# Sinks of one leaf box clustered level by level up to local_height. Returns
# the items at that height.
proc gad_tree_local {items cells fanout local_height name} {
  set heights {}
  foreach item $items {
    dict lappend heights [lindex $item 3] [lrange $item 0 2]
  }
  for {set height 0} {$height < $local_height} {incr height} {
    if {![dict exists $heights $height]} {
      continue
    }
    set master [lindex $cells [expr {min($height, [llength $cells] - 1)}]]
    set buffers [gad_tree_level [dict get $heights $height] $fanout $master "${name}_[expr {$height + 1}]"]
    dict incr ::gad_tree_local [expr {$height + 1}] [llength $buffers]
    dict lappend heights [expr {$height + 1}] {*}$buffers
  }
  return [dict get $heights $local_height]
}

# Trunk from the clock pad to the root: repeaters along the pad's column
# down to the root's row and then across, at most step apart.
proc gad_build_trunk {pad_net root master step_um prefix} {
  set block [ord::get_db_block]
  lassign $root root_pin root_x root_y
  lassign [[gad_net_driver $pad_net] getAvgXY] found pad_x pad_y
  set step [ord::microns_to_dbu $step_um]
  set length [expr {abs($pad_y - $root_y) + abs($pad_x - $root_x)}]
  set count [expr {max(1, int(ceil(double($length) / $step)) - 1)}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    set down [expr {abs($pad_y - $root_y)}]
    if {$along <= $down} {
      set x $pad_x
      set y [expr {$pad_y + ($root_y < $pad_y ? -$along : $along)}]
    } else {
      set x [expr {$pad_x + ($root_x < $pad_x ? -1 : 1) * ($along - $down)}]
      set y $root_y
    }
    lappend points [list $x $y]
  }

  # From the root back to the pad: each repeater drives the one after it
  set input $root
  set index [llength $points]
  foreach point [lreverse $points] {
    lassign $point x y
    incr index -1
    set input [gad_tree_buffer [list [list [lindex $input 0] $x $y]] $master "${prefix}_$index"]
  }
  [lindex $input 0] disconnect
  [lindex $input 0] connect $pad_net
  utl::info FLW 902 "Clock trunk: $count repeaters over [format %.0f [ord::dbu_to_microns $length]] um."
}

# Clock buffers that legalization moved far from their planned place
proc gad_tree_moves {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set moves {}
  dict for {name place} $::gad_tree_places {
    lassign $place x y
    lassign [gad_inst_center [$block findInst $name]] placed_x placed_y
    set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
    if {$distance > $limit} {
      lappend moves [list $name [ord::dbu_to_microns $distance] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  foreach move [lsort -real -decreasing -index 1 $moves] {
    utl::warn FLW 905 [format "Clock buffer %s moved %.1f um from (%.1f, %.1f) in legalization." {*}$move]
  }
  return [llength $moves]
}
