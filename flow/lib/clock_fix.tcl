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
        lassign [$iterm getAvgXY] found x y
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

# A lone register hung on a clock net of buffers, farther than limit_um
# from the net's driver, gets a buffer of its own beside it. The video tree
# left an input capture register 343 um from a level-3 buffer (r26), and its
# clock pin saw 151 ps of slew at the typical corner, over the 150 ps limit.
# Groups of registers on such a net are left alone: five SPI registers
# 500 um from theirs met the limit, and a buffer would make them later in
# shift, where the SPI tree already sets the port skew.
proc gad_buffer_far_clock_sinks {limit_um cell_name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $cell_name]
  set site [[lindex [$block getRows] 0] getSite]
  set limit [ord::microns_to_dbu $limit_um]
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver ""
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          incr branches
        } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
          lappend registers $iterm
        }
      }
    }
    if {$driver == "" || $branches == 0 || [llength $registers] != 1 ||
        ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [gad_inst_center $driver] driver_x driver_y
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      set name "clock_sink_$buffered"
      set buffer [odb::dbInst_create $block $cell $name]
      $buffer setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $iterm connect $output
      utl::info FLW 887 [format "%s beside %s, %.0f um from its clock driver %s." $name \
        [[$iterm getInst] getName] [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] \
        [$driver getName]]
      incr buffered
    }
  }
  global_connect
  utl::info FLW 888 "$buffered far clock sinks buffered."
}
