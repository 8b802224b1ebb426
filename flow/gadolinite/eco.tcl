# ============================================================================
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_routed.odb 5_route.sdc
source $::env(GAD_LIB_DIR)/util.tcl
source $::env(GAD_LIB_DIR)/forwarded.tcl
set_propagated_clock [all_clocks]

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
global_route -start_incremental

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

# Nets whose pins changed lose their wires and are routed again.
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] == [dict get $after $name])} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 895 "$touched nets rerouted after repair."
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, antennas and fill
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts $report [slack_line repaired]
puts $report "nets rerouted $touched"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
