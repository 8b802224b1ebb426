# ============================================================================
# pin_antenna.tcl
# Antenna diodes on the routed database, beside the gate on its pin's side
# ============================================================================

# The router's antenna repair after detailed routing places its diodes
# wherever the legalizer finds room. For a gate in a region's group that is
# outside the region: in r19 the eight diodes for spare_05_01_flop_1/SCE in
# the south strip stood 420 um north of it, beside the net's driver. The
# diode beside that gate from strip_antenna.tcl stood 18 um east of the pin,
# and the router joined it on Metal3, so the 421 um Metal2 run down to the
# pin (Metal2 ratio 207.22, limit 200) had no diode when Metal2 is etched.
# Here each gate pin that is still over the ratio gets one diode at its
# cell's edge on the side of the pin, in the cell's own group, and the
# legalizer moves it to the nearest free sites. On r19's routed database
# it went 19 um straight south of the pin, still inside the strip, and
# after the router's own repair round the net reached it on Metal2: no
# antenna miss was left.

# Violating gate pins in a check_antennas report, as {net inst pin} triples.
# Every "Pin:" entry of a "Net:" block whose layers read VIOLATED counts.
# A line that is neither a known header nor a layer figure is an error, so
# that a changed report format cannot read as no violation.
proc gad_antenna_report_pins {report_file} {
  set channel [open $report_file r]
  set net ""
  set pin ""
  set found {}
  while {[gets $channel line] >= 0} {
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^Net: (\S+)$} $text -> net]} {
      set pin ""
    } elseif {[regexp {^Pin:\s+(\S+)/(\S+) \(\S+\)$} $text -> inst_name pin_name]} {
      set pin [list $net $inst_name $pin_name]
    } elseif {[regexp {\(VIOLATED\)$} $text]} {
      if {$pin eq ""} {
        close $channel
        utl::error FLW 910 "Antenna report $report_file: a violation outside a pin entry: $text"
      }
      if {$pin ni $found} {
        lappend found $pin
      }
    } elseif {![regexp {^(Layer: \S+|Partial area ratio:|Cumulative area ratio:|Required ratio:)} $text]} {
      close $channel
      utl::error FLW 911 "Antenna report $report_file: unread line: $text"
    }
  }
  close $channel
  return $found
}

# One diode on net beside the cell of iterm, at the cell's edge that is
# nearer the pin, in the cell's group. The caller legalizes it and
# reroutes its net.
proc gad_diode_beside_pin {block master iterm net prefix} {
  set inst [$iterm getInst]
  set cell [$inst getBBox]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$pin_x - [$cell xMin] <= [$cell xMax] - $pin_x} {
    set x [expr {[$cell xMin] - [$master getWidth]}]
  } else {
    set x [$cell xMax]
  }
  return [gad_new_diode $block $master $net $prefix $x [$cell yMin] [$inst getOrient] [$inst getGroup]]
}

# A new diode on net at x y, placed, in group unless that is NULL, named
# prefix_N with the first free N.
proc gad_new_diode {block master net prefix x y orient group} {
  set index 0
  while {[$block findInst "${prefix}_$index"] != "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block $master "${prefix}_$index"]
  [$diode findITerm A] connect $net
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {$group != "NULL"} {
    $group addInst $diode
  }
  return $diode
}

# One diode for each violating pin, at the edge of the pin's cell that is
# nearer the pin, in the cell's group. Returns the new diodes. The caller
# legalizes them and reroutes their nets.
proc gad_pin_antenna_diodes {pins cell_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master == "NULL"} {
    utl::error FLW 912 "Cell $cell_name not found."
  }
  set diodes {}
  foreach entry $pins {
    lassign $entry net_name inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      # The report escapes brackets that the database does not.
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst == "NULL"} {
      utl::error FLW 913 "Antenna report names instance $inst_name, which is not in the database."
    }
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      set net [$block findNet [string map {\\ ""} $net_name]]
    }
    if {$iterm == "NULL" || $net == "NULL" || [$iterm getNet] != $net} {
      utl::error FLW 914 "Antenna report names $inst_name/$pin_name on $net_name, which the database does not connect."
    }
    set diode [gad_diode_beside_pin $block $master $iterm $net pin_antenna]
    lappend diodes $diode
    utl::info FLW 915 "Antenna diode [$diode getName] beside $inst_name/$pin_name on $net_name."
  }
  return $diodes
}
