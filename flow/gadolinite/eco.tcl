# ============================================================================
# eco.tcl
# Extracted timing of the routed database, and its last repairs
# ============================================================================

# One round: GAD_ECO_IN (a routed database in the results folder, with its
# extraction GAD_ECO_IN.spef) is repaired into GAD_ECO_OUT.odb, and the
# report gets the line 'round GAD_ECO_ROUND repaired' or 'unchanged'.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GAD_LIB_DIR)/corner_rc.tcl
source $::env(GAD_LIB_DIR)/strip.tcl
source $::env(GAD_LIB_DIR)/pin_antenna.tcl
erase_non_stage_variables route
set eco_round $::env(GAD_ECO_ROUND)
load_design $::env(GAD_ECO_IN).odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(GAD_BLOCK_DIR)/route_global.tcl

# Endpoints that miss hold on the extracted routes: a dict of pin name to
# {pin, worst hold slack, worst setup slack}, over every corner. The path
# ends are read before any other timing query, which would free them
# (a pin's slack_max between two of them crashed the session).
proc gad_eco_hold_misses {limit} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $limit \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
      dict set misses $name [list $pin $slack]
    }
  }
  dict for {name info} $misses {
    dict set misses $name [list {*}$info [get_property [lindex $info 0] slack_max]]
  }
  return $misses
}

# The net on each missed endpoint's pin, to tell afterwards which ones the
# resizer left alone.
proc gad_eco_endpoint_nets {misses} {
  set nets {}
  dict for {name info} $misses {
    set net [[sta::sta_to_db_pin [lindex $info 0]] getNet]
    dict set nets $name [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

# One delay cell in front of each missed endpoint whose net the resizer left
# as it was: its estimate of new nets' parasitics read such endpoints as
# met (t22c). The cell goes beside the pin, and is the smallest of the
# kit's delay cells whose fast delay at light load covers the miss and the
# target (the largest when none does; the next round adds to it), and only
# where the endpoint's setup slack covers the cell's slow delay with 0.3 ns
# to spare.
proc gad_eco_delay_cells {misses nets_before target round} {
  # Cell, fast delay at light load, slow delay at a moderate load (ns,
  # from the kit's Liberty).
  set cells {{sg13g2_dlygate4sd1_1 0.078 0.35} {sg13g2_dlygate4sd2_1 0.116 0.43}
             {sg13g2_dlygate4sd3_1 0.240 0.73}}
  set block [ord::get_db_block]
  set inserted {}
  set index 0
  dict for {name info} $misses {
    lassign $info pin slack setup
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net == "NULL" || ([dict exists $nets_before $name] &&
                           [dict get $nets_before $name] ne [$net getName])} {
      continue
    }
    set need [expr {$target - $slack}]
    set choice [lindex $cells end]
    foreach cell $cells {
      if {[lindex $cell 1] >= $need} {
        set choice $cell
        break
      }
    }
    lassign $choice master fast slow
    if {$setup eq "" || $setup < $slow + 0.3} {
      lappend inserted [list $name left $slack $setup]
      continue
    }
    # At the pin: a memory's origin lies hundreds of um from its pins
    # (t22d: a delay cell there drove A_ADDR[1] of bank 6 at 0.644 ns of
    # slew, over the pin's 0.595 ns).
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set buffer "eco${round}_hold_$index"
    incr index
    insert_buffer -buffer_cell $master -load_pins [list $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name "${buffer}_net"
    lappend inserted [list $name $master $slack $setup]
  }
  return $inserted
}

set report [open $::env(REPORTS_DIR)/5_eco.rpt a]
gad_read_corner_spef $::env(RESULTS_DIR)/$::env(GAD_ECO_IN).spef
set hold_slack [sta::worst_slack -min]
set setup_slack [sta::worst_slack -max]
set hold_misses [gad_eco_hold_misses 0.0]
set slew_count [sta::max_slew_violation_count]
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_$::env(GAD_ECO_IN).log]
set antenna_pins [gad_antenna_report_pins $::env(REPORTS_DIR)/5_eco_antennas_$::env(GAD_ECO_IN).log]
if {[llength $antenna_pins] < $antenna_count} {
  utl::error FLW 916 "check_antennas counts $antenna_count nets, its report names [llength $antenna_pins] pins."
}

# ============================================================================
# Repair
# ============================================================================

# The last hold, slew and antenna misses are mended on the routed
# database: repair on extracted parasitics, legalization of the new and
# resized cells only, new routes for the nets whose pins changed, and the
# router's antenna repair on those.
set hold_target 0.02
# A hold miss or an antenna miss opens the routed database, a slew count
# does not: it holds the pad pins that face the board, and every reroute
# cost setup (r14: 140 nets rerouted for slew and antennas took the slow
# corner from -0.442 to -0.714 ns). The antenna miss of r19 was one net at
# a gate in the south strip, which the router's own repair could not reach.
if {$hold_slack < $hold_target || $setup_slack < 0.0 || $antenna_count > 0} {
  # Fill cells only: remove_fillers takes the decap cells too (r13 lost
  # all of them, 6% of the rows).
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }

  # A cell's master, place and the nets on its pins: pin swaps change only
  # the last.
  proc gad_eco_signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net == "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [gad_eco_signature $inst]
  }

  # Setup misses are mended by sizing and pin swaps only. A full setup
  # repair here read +0.003 ns on the old routes, and the 644 nets that its
  # buffers rerouted took it from -0.375 to -0.530 ns (r10); in r13 from
  # -0.442 to -0.667 ns. Sizing keeps every net, and only the nets of the
  # resized cells are routed again. In r26, 8 endpoints missed the 120 MHz
  # grade by up to 0.134 ns after extraction (runs/r26.rst).
  global_route -start_incremental
  if {$setup_slack < 0.0} {
    repair_timing -setup -verbose -sequence sizeup,swap -setup_margin 0.05 -repair_tns 100
    puts $report [format "round %d setup %.3f ns repaired by sizing" $eco_round $setup_slack]
  }

  # Slew is repaired after global routing, and the resizer's design repair
  # here found 11 fanout misses that sign-off does not see (its limit of 8
  # is met): in r17 its 20 buffers rebuilt the core reset fanout with buf_1
  # cells, and the path from the reset synchronizer to u_registers.rsp_data
  # went to -0.704 ns at the slow corner.
  set delay_cells {}
  if {$hold_slack < $hold_target} {
    set nets_before [gad_eco_endpoint_nets $hold_misses]
    repair_timing -hold -verbose -hold_margin $hold_target -setup_margin 0.0
    set delay_cells [gad_eco_delay_cells $hold_misses $nets_before $hold_target $eco_round]
    foreach entry $delay_cells {
      puts $report [format "round %d hold miss %.3f ns, setup slack %s ns: %s at %s" \
        $eco_round [lindex $entry 2] [lindex $entry 3] [lindex $entry 1] [lindex $entry 0]]
    }
  }

  # A diode beside each gate pin that is over the antenna ratio
  # (pin_antenna.tcl gives the reason).
  gad_pin_antenna_diodes $antenna_pins sg13g2_antennanp

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [info exists before($name)] &&
        [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  gad_join_strip
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, resized or moved cell loses its old wires, and on
  # a cell that only changed nets, the nets of the pins that changed, old
  # and new (in r17 all nets of such cells were taken: 417 for 63 cells).
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [gad_eco_signature $inst]
    if {[info exists before($name)] && $before($name) eq $now} {
      continue
    }
    set whole [expr {![info exists before($name)] ||
                     [lrange $before($name) 0 2] ne [lrange $now 0 2]}]
    set index 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set old_name [expr {$whole ? "" : [lindex [lindex $before($name) 3] $index]}]
      incr index
      if {!$whole && $net != "NULL" && [$net getName] eq $old_name} {
        continue
      }
      foreach changed [list $net [$block findNet $old_name]] {
        if {$changed != "NULL" && $changed != "" && [$changed getSigType] ni {POWER GROUND}} {
          dict set touched [$changed getName] $changed
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 896 "ECO: [dict size $touched] nets rerouted."
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc_$eco_round.rpt -verbose 1]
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

  puts $report "round $eco_round repaired  [dict size $touched] nets rerouted, [llength $antenna_pins] antenna diodes beside gate pins"
} else {
  puts $report "round $eco_round unchanged"
}

close $report
write_db $::env(RESULTS_DIR)/$::env(GAD_ECO_OUT).odb
