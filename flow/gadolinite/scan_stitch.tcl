# ============================================================================
# scan_stitch.tcl
# Four scan chains stitched by placement
# ============================================================================

source $::env(GAD_LIB_DIR)/util.tcl

set block  [ord::get_db_block]
set chains $::env(GAD_SCAN_CHAINS)

proc location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Trace a flop's clock back through buffers, inverters, clock gates and the
# test side (A1) of the clock muxes, and count the inversions.
proc clock_inverted {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [gad_net_driver $net]
    if {$driver == "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      set inverted [expr {!$inverted}]
      set input A
    } elseif {[string match "sg13g2_buf_*" $master]} {
      set input A
    } elseif {[string match "sg13g2_slgcp_*" $master]} {
      set input CLK
    } elseif {[string match "sg13g2_mux2_*" $master]} {
      set input A1
    } else {
      break
    }
    set net [[$cell findITerm $input] getNet]
  }
  return $inverted
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set enable_net [gad_pad_core_net [gad_pad_of_port scan_en_i] p2c]
set test_mode_net [gad_pad_core_net [gad_pad_of_port test_mode_i] p2c]

set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_pad  [gad_pad_of_port "scan_in_i\[$chain\]"]
  set out_pad [gad_pad_of_port "scan_out_o\[$chain\]"]
  lappend ports [list $chain $in_pad $out_pad \
    [lindex [location $in_pad] 0] [lindex [location $out_pad] 0]]
}

# Chains are dealt to stripes of the core from west to east in the order
# of their pads along the south edge.
set ports [lsort -real -index 3 $ports]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    lassign [location $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 850 "Only $total scan flops for $chains chains."
}

# Equal counts per stripe, sorted by x. The first (total mod chains)
# chains take one flop more until spare flops even them out.
set flops [lsort -real -index 1 $flops]
set base  [expr {$total / $chains}]
set extra [expr {$total % $chains}]

set band 20.0
set start 0
set report_lines {}
set order_file [open $::env(RESULTS_DIR)/3_scan_chains.txt w]

foreach port $ports {
  lassign $port chain in_pad out_pad in_x out_x
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # The chain climbs the half of its stripe nearer its input pad and comes
  # back down the other half, in bands that alternate direction.
  set half [expr {$length / 2}]
  set west [lrange $stripe 0 [expr {$half - 1}]]
  set east [lrange $stripe $half end]
  if {$in_x <= $out_x} {
    set legs [list $west up $east down]
  } else {
    set legs [list $east up $west down]
  }

  set order {}
  foreach {leg direction} $legs {
    set keyed {}
    foreach flop $leg {
      lassign $flop inst x y
      set row [expr {int(floor($y / $band))}]
      set across [expr {$row % 2 ? -$x : $x}]
      if {$direction == "down"} {
        set row [expr {-$row}]
        set across [expr {-$across}]
      }
      lappend keyed [list $inst $row $across]
    }
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }

  # Falling-edge flops go to the head of the chain. In each shift pulse they
  # capture after the rising-edge flops, so the first rising-edge flop takes
  # the last falling-edge flop's old value and no bit is lost.
  set falling {}
  set rising {}
  foreach inst $order {
    if {[clock_inverted $inst]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat $falling $rising]

  set order [gad_chain_tail $order $chain]

  # Stitch
  set previous [gad_pad_core_net $in_pad p2c]
  foreach inst $order {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] == "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
      $q connect $net
    }
    set previous [$q getNet]
    puts $order_file "$chain [$inst getName]"
  }

  # The output pad was tied low in the RTL. It now shows the chain's end
  # while test_mode_i is high and stays low in functional use, as the
  # interface specifies, which keeps it known after reset although the
  # last flop has no reset.
  set c2p [$out_pad findITerm c2p]
  set tie_net [$c2p getNet]
  if {$tie_net != "NULL"} {
    $c2p disconnect
    set tie [gad_net_driver $tie_net]
    if {$tie != "NULL" && [llength [$tie_net getITerms]] == 1
        && [string match "sg13g2_tie*" [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
  set last [lindex $order end]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block "scan_out_gate_${chain}_net"]
  [$gate findITerm X] connect $gated
  $c2p connect $gated

  lappend report_lines [format "chain %d  length %5d  falling %3d  first %s  last %s" \
    $chain [llength $order] [llength $falling] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $order_file

# The enable reaches every flop. It is held by case analysis in every mode,
# so repair never buffers it.
gad_buffer_tree $enable_net sg13g2_buf_4 8 scan_enable_buffer

set lengths {}
foreach line $report_lines {
  regexp {length +([0-9]+)} $line match length
  lappend lengths $length
}
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report "scan_flops $total"
foreach line $report_lines {
  puts $report $line
}
if {[llength [lsort -unique $lengths]] > 1} {
  puts $report "chain lengths differ: $lengths"
  utl::warn FLW 852 "Scan chain lengths differ: $lengths."
}
close $report
