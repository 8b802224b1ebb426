# ============================================================================
# macro_antenna.tcl
# Antenna diodes at the pins of the hard blocks, ahead of detailed routing
# ============================================================================

# The abstract of a hard block does not show all of its metal and gates
# to check_antennas: the memories' own wire from a pin to its gates takes
# up to 41% of the Metal2 ratio limit (ANTENNAMAXAREACAR up to 82.4 of
# 200), and the gates that a block's output drives see the route's lower
# metal before the block's driver joins it on the pin's layer. On the
# GDS, counting a driver or diode only from the metal that joins it, a
# memory's BIST address input read 226 on Metal3 against 200 where
# check_antennas and the kit's antenna deck read none. Since a new route
# moves such faults to other nets, every signal input of a memory or pad
# cell gets one diode straight out from its pin, past the block's halo,
# and every standard cell input that a memory or pad cell drives gets one
# diode beside its cell. The diodes are in place before detailed routing,
# so that the router joins each one to the pin on the layers below the
# route's long runs.

source $::env(GAD_LIB_DIR)/pin_antenna.tcl

# A hard block: a memory macro or a pad cell
proc gad_hard_block {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad]}]
}

# The group whose region holds the point, or NULL
proc gad_group_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [$block getGroups] {
          if {[$group getRegion] == $region} {
            return $group
          }
        }
      }
    }
  }
  return "NULL"
}

# A diode for an input pin of a hard block: straight out from the block's
# edge nearest the pin, halo_um beyond it, kept inside the core area. The
# legalizer moves it to the nearest free sites.
proc gad_diode_out_of_block {block master iterm net halo_um prefix} {
  set inst [$iterm getInst]
  set cell [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set halo [ord::microns_to_dbu $halo_um]
  set width [$master getWidth]
  set height [$master getHeight]
  set gaps [list \
    west  [expr {$x - [$cell xMin]}] east  [expr {[$cell xMax] - $x}] \
    south [expr {$y - [$cell yMin]}] north [expr {[$cell yMax] - $y}]]
  set side west
  foreach {name gap} $gaps {
    if {$gap < [dict get $gaps $side]} {
      set side $name
    }
  }
  switch $side {
    west  { set x [expr {[$cell xMin] - $halo - $width}] }
    east  { set x [expr {[$cell xMax] + $halo}] }
    south { set y [expr {[$cell yMin] - $halo - $height}] }
    north { set y [expr {[$cell yMax] + $halo}] }
  }
  if {$side in {south north}} {
    set x [expr {$x - $width / 2}]
  } else {
    set y [expr {$y - $height / 2}]
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  set group [gad_group_at $block [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
  return [gad_new_diode $block $master $net $prefix $x $y R0 $group]
}

# Diodes for every hard block: one out from each signal input pin, one
# beside each standard cell input that a block's output drives. The caller
# legalizes them. Returns the diodes at the input pins, each with its pin.
proc gad_macro_antenna_diodes {cell_name halo_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master == "NULL"} {
    utl::error FLW 921 "Cell $cell_name not found."
  }
  set at_pins {}
  set at_gates 0
  foreach inst [$block getInsts] {
    if {![gad_hard_block $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set io [$iterm getIoType]
      if {$io eq "INPUT"} {
        lappend at_pins [list [gad_diode_out_of_block $block $master $iterm $net $halo_um macro_antenna] $iterm]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink getIoType] ne "INPUT" || ![$sink_master isCore] ||
              [$sink_master getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          gad_diode_beside_pin $block $master $sink $net macro_antenna
          incr at_gates
        }
      }
    }
  }
  global_connect
  utl::info FLW 922 "[llength $at_pins] antenna diodes at hard block input pins, $at_gates beside gates that hard blocks drive."
  return $at_pins
}

# After legalization: a pin's diode that the legalizer put more than
# limit_um from the pin is removed. It went past a block or the edge of the
# rows, and would lengthen the net far from the pin instead of joining it
# there (in a trial, the diodes of five pad outputs on the east edge, level
# with a memory row that reaches the core's edge, landed 180 to 400 um
# away). Returns the pins left without a diode.
proc gad_macro_antenna_far {pairs limit_um} {
  set limit [ord::microns_to_dbu $limit_um]
  set removed {}
  foreach pair $pairs {
    lassign $pair diode iterm
    lassign [gad_inst_center $diode] x y
    set pin_box [$iterm getBBox]
    set distance [expr {abs($x - ([$pin_box xMin] + [$pin_box xMax]) / 2) +
                        abs($y - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    if {$distance <= $limit} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    utl::info FLW 923 [format "Diode %s removed: %.1f um from %s, over %g um." \
      [$diode getName] [ord::dbu_to_microns $distance] $pin $limit_um]
    odb::dbInst_destroy $diode
    lappend removed $pin
  }
  utl::info FLW 924 "[llength $removed] hard block input pins left without a diode."
  return $removed
}
