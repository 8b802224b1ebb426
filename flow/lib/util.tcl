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
