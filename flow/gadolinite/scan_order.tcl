# ============================================================================
# scan_order.tcl
# Scan chains stitched again in clock tree order
# ============================================================================

# Placement stitched the chains by stripes, so a hop could join registers
# on branches 0.2 ns apart, and the hold repair of r20 put 625 delay cells
# on scan inputs. In the order of the tree, each hop joins two registers of
# one leaf or of neighbouring leaves under one parent.

source $::env(GAD_LIB_DIR)/util.tcl

set block  [ord::get_db_block]
set chains $::env(GAD_SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Registers in tree order
# ----------------------------------------------------------------------------

# Depth first from the clock pad, as shift clocks them: through buffers,
# inverters, clock gates and the test side (A1) of the clock multiplexers.
# The loads of each net are taken nearest first from the last register, so
# that a hop between branches stays short.
proc gad_tree_order {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [list $iterm] [gad_inst_center [$iterm getInst]]]
    }
  }
  set order {}
  while {[llength $loads] > 0} {
    lassign $::gad_scan_position at_x at_y
    set nearest 0
    set best -1
    set index 0
    foreach load $loads {
      lassign $load iterm x y
      set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lassign [lindex $loads $nearest] iterm x y
    set loads [lreplace $loads $nearest $nearest]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "sg13g2_sdf*" $master] && $pin == "CLK"} {
      lappend order [list $inst $inverted]
      set ::gad_scan_position [list $x $y]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      lappend order {*}[gad_tree_order [[$inst findITerm X] getNet] $inverted]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      lappend order {*}[gad_tree_order [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[string match "sg13g2_slgcp_*" $master] && $pin == "CLK"} {
      lappend order {*}[gad_tree_order [[$inst findITerm GCLK] getNet] $inverted]
    } elseif {[string match "sg13g2_mux2_*" $master] && $pin == "A1"} {
      lappend order {*}[gad_tree_order [[$inst findITerm X] getNet] $inverted]
    }
  }
  return $order
}

set clock_net [gad_pad_core_net [gad_pad_of_port clk_i] p2c]
set ::gad_scan_position [gad_inst_center [gad_pad_of_port clk_i]]
set falling {}
set rising {}
foreach entry [gad_tree_order $clock_net 0] {
  lassign $entry inst inverted
  if {$inverted} {
    lappend falling $inst
  } else {
    lappend rising $inst
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    incr flops
  }
}
set ordered [expr {[llength $falling] + [llength $rising]}]
if {$ordered != $flops || [llength [lsort -unique [concat $falling $rising]]] != $flops} {
  utl::error FLW 860 "Tree order reaches $ordered scan flops, the design has $flops."
}
if {$flops % $chains != 0} {
  utl::error FLW 861 "$flops scan flops do not fill $chains chains of equal length."
}

# Falling-edge flops lead the first chain. In each shift pulse they capture
# after the rising-edge flops, so no bit is lost.
set order [concat $falling $rising]
set length [expr {$flops / $chains}]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each quarter of the order goes to the chain whose pads are nearest to its
# centre along the south edge.
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_pad  [gad_pad_of_port "scan_in_i\[$chain\]"]
  set out_pad [gad_pad_of_port "scan_out_o\[$chain\]"]
  lassign [gad_inst_center $in_pad] in_x
  lassign [gad_inst_center $out_pad] out_x
  lappend ports [list $chain $in_pad $out_pad [expr {($in_x + $out_x) / 2}]]
}
set pieces {}
for {set piece 0} {$piece < $chains} {incr piece} {
  set members [lrange $order [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]
  set sum 0
  foreach inst $members {
    incr sum [lindex [gad_inst_center $inst] 0]
  }
  lappend pieces [list $members [expr {$sum / $length}]]
}
set pieces [lsort -integer -index 1 $pieces]
set ports [lsort -integer -index 3 $ports]
# Buffers that repair put on a scan input and that drive nothing once the
# input is stitched anew
proc gad_remove_dead_buffers {net} {
  while {$net != "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [gad_net_driver $net]
    if {$driver == "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

proc gad_move_scan_input {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old != "NULL" && $old != $net} {
    gad_remove_dead_buffers $old
  }
}

set order_file [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $report "scan_flops $flops"
foreach port $ports piece $pieces {
  lassign $port chain in_pad out_pad
  set members [lindex $piece 0]

  # A chain starts at the end of its piece nearer its input pad, so that the
  # pad's net is short.
  set head 0
  while {$head < [llength $members] && [lsearch -exact $falling [lindex $members $head]] >= 0} {
    incr head
  }
  set rising_part [lrange $members $head end]
  lassign [gad_inst_center $in_pad] pad_x pad_y
  lassign [gad_inst_center [lindex $rising_part 0]] first_x first_y
  lassign [gad_inst_center [lindex $rising_part end]] last_x last_y
  if {abs($last_x - $pad_x) + abs($last_y - $pad_y) < abs($first_x - $pad_x) + abs($first_y - $pad_y)} {
    set members [concat [lrange $members 0 [expr {$head - 1}]] [lreverse $rising_part]]
  }
  set members [gad_chain_tail $members $chain]

  # Stitch
  set previous [gad_pad_core_net $in_pad p2c]
  foreach inst $members {
    gad_move_scan_input [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
    puts $order_file "$chain [$inst getName]"
  }
  set gate [gad_find_inst "scan_out_gate_$chain"]
  gad_move_scan_input [$gate findITerm A] $previous
  $gate setLocation {*}[[lindex $members end] getLocation]

  puts $report [format "chain %d  length %5d  first %s  last %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $order_file
close $report
utl::info FLW 863 "Scan chains stitched in tree order: $chains x $length, [llength $falling] falling-edge flops first."
