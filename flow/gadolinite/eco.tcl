# ============================================================================
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_routed.odb 5_route.sdc
source $::env(GAD_LIB_DIR)/util.tcl
set_propagated_clock [all_clocks]

# Routing layers and capacities as in global routing, which also leaves the
# forwarded ports out of repair
source $::env(GAD_BLOCK_DIR)/route_global.tcl

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco.rpt w]

proc slack_line {label} {
  return [format "%-8s setup_wns_ns %8.3f  setup_tns_ns %9.3f  hold_wns_ns %8.3f" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Pins and places of every net, to find the nets that the repair touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts $report [slack_line extracted]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [net_signatures]
remove_fillers

# Cells placed before the repair are held, so only new and resized cells
# move in legalization.
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    lappend existing [list $inst [[$inst getMaster] getName]]
  }
}

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

set held {}
foreach item $existing {
  lassign $item inst master
  if {[[$inst getMaster] getName] == $master} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] != $pins} {
    incr touched
  }
}
utl::info FLW 895 "$touched nets changed by the repair."

# ----------------------------------------------------------------------------
# Routing, antennas and fill
# ----------------------------------------------------------------------------

# After a repair every signal net is routed again from a fresh global route.
# Incremental detailed routing of the touched nets on the routed database
# stopped with DRT-1010 at off-grid macro and pad pins, and with them
# rerouted did not converge (over 400,000 violations, r3).
if {$touched > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts $report [slack_line repaired]
puts $report "nets changed $touched"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
