# ============================================================================
# antenna_eco.tcl
# Diodes for the gates that the GDS antenna check finds over the ratio
# ============================================================================

# One round on the routed database GAD_ECO_IN, written as GAD_ECO_OUT.odb.
# GAD_ANTENNA_GATES lists the gates over the ratio on the GDS of
# GAD_ECO_IN, as signoff/checks/antenna_gds.py --gates writes them
# ('x y ratio rule', um). The check gives a gate's place, not its pin, so
# each standard cell that holds such a gate gets one diode beside each of
# its signal inputs. check_antennas passes these nets, because it counts a
# driver that only a higher metal joins (r29: one flop's reset input read
# 202.8 on Metal4 on the GDS). The new diodes are legalized with every
# other cell locked, and only their nets are routed again. A gate inside a
# memory or pad cell is reported and left: its pins' diodes are placed in
# global routing (macro_antenna.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GAD_LIB_DIR)/strip.tcl
source $::env(GAD_LIB_DIR)/pin_antenna.tcl
erase_non_stage_variables route
load_design $::env(GAD_ECO_IN).odb 5_route.sdc
source $::env(GAD_BLOCK_DIR)/route_global.tcl

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_antenna.rpt a]

# The cells that hold the listed gates
set channel [open $::env(GAD_ANTENNA_GATES) r]
set cells [dict create]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(-?[0-9.]+) (-?[0-9.]+) ([0-9.]+) (\S+)$} $line -> x y ratio rule]} {
    close $channel
    utl::error FLW 925 "Antenna gate list $::env(GAD_ANTENNA_GATES): unread line: $line"
  }
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set holder ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px >= [$box xMax] || $py < [$box yMin] || $py >= [$box yMax]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      set holder $inst
      break
    }
    if {[$master isCore] && [$master getType] ni {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} {
      set holder $inst
    }
  }
  if {$holder eq ""} {
    puts $report "gate at $x $y um ($rule, $ratio): in no cell, left"
    continue
  }
  if {[[$holder getMaster] isBlock] || [[$holder getMaster] isPad]} {
    puts $report "gate at $x $y um ($rule, $ratio): inside hard block [$holder getName], left"
    continue
  }
  dict set cells [$holder getName] $holder
  puts $report "gate at $x $y um ($rule, $ratio): in [$holder getName] ([[$holder getMaster] getName])"
}
close $channel

set pins {}
dict for {name inst} $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [list [$net getName] $name [[$iterm getMTerm] getName]]
    }
  }
}

if {$pins ne {}} {
  # Fill cells only: the decap cells stay.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set diodes [gad_pin_antenna_diodes $pins sg13g2_antennanp]
  gad_join_strip
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach diode $diodes {
    set net [[$diode findITerm A] getNet]
    dict set nets [$net getName] $net
  }
  foreach net [dict values $nets] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_antenna_drc_$::env(GAD_ECO_OUT).rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  puts $report "$::env(GAD_ECO_OUT): [llength $diodes] diodes at [dict size $cells] cells, [dict size $nets] nets rerouted"
} else {
  puts $report "$::env(GAD_ECO_OUT): no standard cell to mend"
}
close $report
write_db $::env(RESULTS_DIR)/$::env(GAD_ECO_OUT).odb
