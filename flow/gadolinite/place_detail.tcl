# ============================================================================
# place_detail.tcl
# Second setup repair on the legal placement
# ============================================================================

# The first repair works from global placement. On legal positions the
# wire estimates change, and a second, short pass mends what that left.
estimate_parasitics -placement
repair_timing_helper -setup

# Repair leaves runs of single-load rebuffer cells, some of them on
# critical paths. Every rebuffer whose only load is another rebuffer goes.
# The names are checked first: remove_buffers without names strips every
# buffer of the design.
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
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

detailed_placement
check_placement

global_connect
