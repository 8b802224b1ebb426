# ============================================================================
# clock_fix.tcl
# Clock-tree and test-mode fixes after the tree is built
# ============================================================================

# A dummy load that the tree builder hangs on a leaf to balance it. It
# counts neither as a tree buffer nor as a sink to be served.
proc gad_is_clock_dummy {inst} {
  return [string match "clkload*" [$inst getName]]
}

# Clock drivers that legalization left far from their sinks. The tree
# builder puts a leaf buffer at its cluster's centre, and where that falls
# in a macro's halo, legalization can push it to the far side of the macro:
# in r6, leaf buffers above bank 6 drove flops 440 um away below it, and the
# inverter cloned for a falling-edge SPI flop drove it from 530 um, which
# gave clock slews of up to 430 ps at the typical corner (limit 150). A
# leaf buffer or inverter (one that drives no other buffer, so that the
# tree's inner nodes keep their balance) whose sinks lie in a compact cluster (each side under
# twice the limit) and which stands more than the limit from that cluster's
# centre moves to the centre; detailed placement legalizes it afterwards.
proc gad_move_clock_drivers {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set site [[lindex [$block getRows] 0] getSite]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    set leaf 1
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        if {[gad_is_clock_dummy [$iterm getInst]]} {
          lappend dummies [$iterm getInst]
          continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
        lassign [gad_inst_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver == "" || [llength $xs] == 0 || !$leaf} {
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    if {[$driver getPlacementStatus] != "PLACED" || [$driver isDoNotTouch]} {
      continue
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    if {$x_max - $x_min > 2 * $limit || $y_max - $y_min > 2 * $limit} {
      continue
    }
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    lassign [gad_inst_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $limit} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {$x - [$box getDX] / 2}]
    set y [expr {$y - [$box getDY] / 2}]
    $driver setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
    foreach dummy $dummies {
      $dummy setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
    }
    utl::info FLW 883 [format "Clock driver %s moved %.0f um to the centre of its %d sinks." \
      [$driver getName] [ord::dbu_to_microns $distance] [llength $xs]]
    incr moved
  }
  utl::info FLW 884 "$moved clock drivers moved to their sinks."
  return $moved
}

# Sinks that a leaf driver reaches from afar. The tree builder clusters
# the sparse spare flops of the south strip with flops 500 um north of
# them across the bank row, and a BIST collar flop of bank 0 with flops
# above the macro (r8: 210 ps of clock slew at the typical corner, limit
# 150). Such sinks cannot be served by moving the driver, so each group of
# them, every side under the limit, gets a buffer of its own at its centre.
# Memory clock pins keep their early branch.
proc gad_split_pins_by_span {pins limit} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [gad_inst_center [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width <= $limit && $height <= $limit && [llength $pins] <= 8} {
    return [list $pins]
  }
  set halves [gad_split_pins $pins [expr {([llength $pins] + 1) / 2}]]
  set groups {}
  foreach half $halves {
    lappend groups {*}[gad_split_pins_by_span $half $limit]
  }
  return $groups
}

# The buffer or inverter that drives a clock net (or ""), its sinks other
# than dummy loads, and whether one of them is a buffer or inverter.
proc gad_clock_net_sinks {net} {
  set driver ""
  set sinks {}
  set inner 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {[gad_is_clock_dummy [$iterm getInst]]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        set inner 1
      }
      lappend sinks $iterm
    }
  }
  if {$driver != "" && ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    set driver ""
  }
  return [list $driver $sinks $inner]
}

# A clock buffer at the centre of a group of sinks of net: the sinks move
# to the buffer's output, a clock net of its own, and the buffer hangs on
# net.
proc gad_clock_buffer_group {net group master name} {
  set buffer [gad_buffer_group $group $master $name]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  [$buffer findITerm A] connect $net
  return $buffer
}

proc gad_split_far_clock_sinks {limit_um cell_name} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set master [[ord::get_db] findMaster $cell_name]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    lassign [gad_clock_net_sinks $net] driver sinks inner
    if {$driver == "" || $inner} {
      continue
    }
    lassign [gad_inst_center $driver] driver_x driver_y
    set far {}
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [gad_inst_center [$iterm getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 2 * $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    foreach group [gad_split_pins_by_span $far $limit] {
      set name "clock_far_[$net getId]_$inserted"
      gad_clock_buffer_group $net $group $master $name
      utl::info FLW 892 [format "%s drives %d sinks of %s that lay over %.0f um from its driver." \
        $name [llength $group] [$net getName] [ord::dbu_to_microns [expr {2 * $limit}]]]
      incr inserted
    }
  }
  global_connect
  utl::info FLW 893 "$inserted buffers for far clock sinks."
  return $inserted
}

# Sinks of the tree's inner nets that lie far from their driver. The tree
# builder places a branch buffer where its sinks' centre falls and, with
# the memories in the way, legalization can take it to the far side of a
# macro row: after the tree of r16 the last trunk buffers above the bank 3
# and age plane row drove leaf buffers 700 to 1,340 um away below bank 4,
# whose stages then took 0.36 to 0.41 ns where most take 0.15, and the
# bank 0 BIST collar flop hung 500 um from its trunk buffer (r8, r13: 210
# ps of clock slew at the typical corner). Each group of such sinks
# (every side under span_um, at most eight) gets a repeater at its centre,
# so that the long wire carries one load and the leaves see a sharp edge.
# Registers and gates on an inner net count as far beyond twice limit_um,
# as on a leaf net, buffers beyond far_um. Memory clock pins keep their
# early branch.
proc gad_repeat_far_tree_sinks {limit_um far_um span_um cell_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  set near [ord::microns_to_dbu [expr {2 * $limit_um}]]
  set far_limit [ord::microns_to_dbu $far_um]
  set span [ord::microns_to_dbu $span_um]
  set inserted 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] == "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    lassign [gad_clock_net_sinks $net] driver sinks inner
    if {$driver == "" || !$inner} {
      continue
    }
    lassign [gad_inst_center $driver] driver_x driver_y
    set far {}
    foreach iterm $sinks {
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isBlock]} {
        continue
      }
      lassign [gad_inst_center [$iterm getInst]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set limit [expr {[regexp {^sg13g2_(buf|inv)_} [$sink_master getName]] ? $far_limit : $near}]
      if {$distance > $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    foreach group [gad_split_pins_by_span $far $span] {
      set name "clock_repeat_[$net getId]_$inserted"
      set buffer [gad_clock_buffer_group $net $group $master $name]
      lassign [gad_inst_center $buffer] x y
      utl::info FLW 902 [format "%s drives %d far sinks of %s, %.0f um from its driver." \
        $name [llength $group] [$net getName] [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
      incr inserted
    }
  }
  global_connect
  utl::info FLW 903 "$inserted repeaters for far sinks of inner clock nets."
  return $inserted
}

# Register that drives a pin, through buffers and delay cells, or ""
proc gad_register_driver {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Hold across the domains that only test modes join. In shift, clk_core
# clocks the video and SPI registers too, so a scan hop or a synchronizer
# input whose driver sits in another functional domain is a same-clock
# path there, between two unbalanced trees. Functional timing sees a
# crossing with no hold check, so repair leaves it alone: r6 signed off
# shift with -0.07 ns of hold at the fast corner on eight such pins. Each
# data or scan input of a register whose driving register has other
# functional clocks gets one delay cell ahead of it.
proc gad_cross_domain_delay {cell_name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $cell_name]
  set site [[lindex [$block getRows] 0] getSite]
  array set clocks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set names {}
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
    set clocks($name) [lsort $names]
  }
  set inserted {}
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      continue
    }
    set sink_name [string map {\\ {}} [$inst getName]]
    if {![info exists clocks($sink_name)] || $clocks($sink_name) == ""} {
      continue
    }
    foreach term {D SCD} {
      set iterm [$inst findITerm $term]
      if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        continue
      }
      set source [gad_register_driver $iterm]
      if {$source == ""} {
        continue
      }
      set source_name [string map {\\ {}} [$source getName]]
      if {![info exists clocks($source_name)] || $clocks($source_name) == ""} {
        continue
      }
      if {$clocks($source_name) == $clocks($sink_name)} {
        continue
      }
      set name "cross_hold_[llength $inserted]"
      set delay [odb::dbInst_create $block $cell $name]
      lassign [gad_inst_center $inst] x y
      $delay setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
      $delay setPlacementStatus PLACED
      set net [$iterm getNet]
      $iterm disconnect
      [$delay findITerm A] connect $net
      set output [odb::dbNet_create $block "${name}_net"]
      [$delay findITerm X] connect $output
      $iterm connect $output
      lappend inserted $delay
      utl::info FLW 885 "$name ahead of $sink_name/$term ($clocks($sink_name)) from $source_name ($clocks($source_name))."
    }
  }
  # Left free of dont_touch: the resizer stops (RSZ-3006) when it has to
  # buffer a net whose loads it may not touch.
  global_connect
  utl::info FLW 886 "[llength $inserted] cross-domain inputs delayed."
}

# A buffer at the core edge in front of an input pad's core pin, carrying
# every load of that pin. buffer_ports skips inputs under case analysis.
proc gad_buffer_pad_input {port cell_name name} {
  set block [ord::get_db_block]
  set pad [gad_pad_of_port $port]
  set net [gad_pad_core_net $pad p2c]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set core [$block getCoreArea]
  lassign [gad_inst_center $pad] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 20000)}]
  set site [[lindex [$block getRows] 0] getSite]
  $buffer setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
  $buffer setPlacementStatus PLACED
  global_connect
  utl::info FLW 894 "$name in front of the $port pad drives [expr {[llength [$output getITerms]] - 1}] loads."
}

# Registers behind the clock gates. The tree builder hangs the gates on the
# shallow branch that also feeds the memories, so the 3,104 gated
# registers arrived 0.27 ns before the ungated ones on average (r8, slow
# corner, 9 to 11 levels against 16), and every path from a gated register
# into an ungated one needed hold repair (1,778 delay cells in a trial on
# the r8 placement). Each gate gets a chain of buffers in front of its
# clock pin that brings the mean arrival of its registers to that of the
# ungated registers.
proc gad_gated_sinks {iterm} {
  set sinks {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      if {[string match "sg13g2_sdf*" $master]} {
        lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [[[$load getInst] findITerm [expr {[string match "*inv*" $master] ? "Y" : "X"}]] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $sinks
}

proc gad_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc gad_balance_gated_clocks {cell_name step_ns max_cells} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  set site [[lindex [$block getRows] 0] getSite]
  sta::worst_slack -max

  array set gated {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match "sg13g2_slgcp_*" [[$inst getMaster] getName]]} {
      set sinks [gad_gated_sinks [$inst findITerm GCLK]]
      if {[llength $sinks] > 0} {
        lappend gates [list $inst $sinks]
        foreach sink $sinks {
          set gated($sink) 1
        }
      }
    }
  }
  set free {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {![info exists gated($name)] && [llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk_core" &&
        [string match "sg13g2_sdf*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend free $name
    }
  }
  set target [gad_mean_arrival $free]
  set inserted 0
  foreach gate $gates {
    lassign $gate inst sinks
    set lead [expr {$target - [gad_mean_arrival $sinks]}]
    set count [expr {min($max_cells, int($lead / $step_ns + 0.5))}]
    if {$count <= 0} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [gad_inst_center $inst] x y
    for {set index 0} {$index < $count} {incr index} {
      set name "clock_gate_delay_[$inst getId]_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      set net [$clock_pin getNet]
      $clock_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $clock_pin connect $output
      $buffer setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
      $buffer setPlacementStatus PLACED
    }
    incr inserted $count
    utl::info FLW 900 [format "%s: %d buffers for a lead of %.3f ns over %d registers." \
      [$inst getName] $count $lead [llength $sinks]]
  }
  global_connect
  utl::info FLW 901 [format "%d buffers ahead of %d clock gates; gated registers at %.3f ns, ungated at %.3f ns." \
    $inserted [llength $gates] [gad_mean_arrival [array names gated]] $target]
  return $inserted
}
