# ============================================================================
# util.tcl
# Database queries shared by the hook scripts
# ============================================================================

proc gad_core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site != "NULL"} {
      return $site
    }
  }
  utl::error FLW 810 "Site $::env(PLACE_SITE) not found."
}

proc gad_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK"} {
      lappend macros $inst
    }
  }
  return $macros
}

proc gad_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 811 "Instance $name not found."
  }
  return $inst
}

# Pad cell whose pad pin carries the top-level port
proc gad_pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 812 "Port $port not found."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 813 "Port $port reaches no pad cell."
}

# Core box in micrometres: llx lly urx ury
proc gad_core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list \
    [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

# Net on the other pin of a two-pin cell: core side of a pad
proc gad_pad_core_net {pad pin} {
  set iterm [$pad findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 814 "Pad [$pad getName] has no net on $pin."
  }
  return [$iterm getNet]
}

# Repair leaves runs of single-load rebuffer cells, some of them on
# critical paths (44 buf_1 in a row, 4.5 ns, on a bank merge path after the
# tree). Every rebuffer whose only load is another rebuffer goes. The names
# are checked first: remove_buffers without names strips every buffer of
# the design, the clock tree too.
proc gad_remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "rebuffer*" [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match "rebuffer*" [[lindex $loads 0] getName]]} {
      lappend chained [$inst getName]
    }
  }
  utl::info FLW 880 "[llength $chained] chained rebuffer cells removed."
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}

# The signal output that drives a net, or NULL
proc gad_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A chain's flops with the last one that is not the first stage of a
# synchronizer moved to the end, since no chain may end on such a stage
proc gad_chain_tail {order chain} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match "*.stage1*" [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 851 "Chain $chain holds only synchronizer first stages."
  }
  if {$index == $last} {
    return $order
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Location of an instance's centre in dbu
proc gad_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split pins into groups of at most size by halving along the longer side
proc gad_split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [gad_inst_center [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list $pin [lindex [gad_inst_center [$pin getInst]] $axis]]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend sorted [lindex $item 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [gad_split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [gad_split_pins [lrange $sorted $half end] $size]]
}

# Buffer tree under a net whose loads exceed the fanout limit. Nets under
# case analysis need it done by hand, because repair_design leaves a
# constant net alone. Each level groups the loads by place, puts a buffer
# at each group's centre, and hangs the group on it.
# A buffer named name, placed at the centre of the load pins in group, that
# drives them on a new net name_net. Its input is left for the caller.
proc gad_buffer_group {group master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  set sum_x 0
  set sum_y 0
  foreach pin $group {
    lassign [gad_inst_center [$pin getInst]] x y
    incr sum_x $x
    incr sum_y $y
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm X] connect $output
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc gad_buffer_tree {net cell size prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set count 0
  while {[llength $loads] > $size} {
    set inputs {}
    set index 0
    foreach group [gad_split_pins $loads $size] {
      set buffer [gad_buffer_group $group $master "${prefix}_${level}_${index}"]
      lappend inputs [$buffer findITerm A]
      incr index
      incr count
    }
    foreach pin $inputs {
      $pin connect $net
    }
    set loads $inputs
    incr level
  }
  utl::info FLW 881 "[$net getName]: $count buffers in $level levels."
}
