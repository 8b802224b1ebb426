# ============================================================================
# clock_figures.tcl
# Clock tree figures of the final database, one corner
# ============================================================================

# openroad passes no arguments to a script, so the inputs come from the
# environment: GAD_CLOCK_CORNER (slow or fast), GAD_CLOCK_ODB,
# GAD_CLOCK_SPEF_DIR, GAD_CLOCK_SDC and GAD_CLOCK_BUILD for the report.

set failures {}

proc gad_fail {item text} {
  lappend ::failures [format "FAIL  %s  %s" $item $text]
}

proc gad_finish {} {
  foreach line $::failures {
    puts $line
  }
  exit [expr {[llength $::failures] > 0}]
}

# ----------------------------------------------------------------------------
# Targets of the clk_core tree
# ----------------------------------------------------------------------------

# Judged at the slow corner only. The fast corner keeps to the report.
set target_dummies   0      ;# r20 left 558 dummy loads
set target_levels    12     ;# r20 registers sat 12 to 18 levels deep
set target_spread    0.300  ;# ns, r20 spread 0.619 ns over the registers
set target_insertion 2.818  ;# ns, the mean arrival must fall below r20's

# ----------------------------------------------------------------------------
# Corner and inputs
# ----------------------------------------------------------------------------

# The memories have no -40 C view. The flow and sign-off take the -55 C one.
set corners {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

foreach name {GAD_CLOCK_CORNER GAD_CLOCK_ODB GAD_CLOCK_SPEF_DIR GAD_CLOCK_SDC GAD_CLOCK_BUILD} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    gad_fail clock_figures "$name is not set"
  }
}
if {[llength $failures] == 0 && ![dict exists $corners $::env(GAD_CLOCK_CORNER)]} {
  gad_fail clock_figures "unknown corner $::env(GAD_CLOCK_CORNER), not one of [dict keys $corners]"
}
if {[llength $failures]} {
  gad_finish
}

set corner $::env(GAD_CLOCK_CORNER)
lassign [dict get $corners $corner] corner_name stdcell_view io_view sram_view

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root  [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set libraries [list $flow_home/platforms/ihp-sg13g2/lib/$stdcell_view.lib \
                    $flow_home/platforms/ihp-sg13g2/lib/$io_view.lib]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  lappend libraries $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_view.lib
}
set spef $::env(GAD_CLOCK_SPEF_DIR)/$corner_name.spef
foreach path [concat $libraries [list $::env(GAD_CLOCK_ODB) $spef $::env(GAD_CLOCK_SDC)]] {
  if {![file readable $path]} {
    gad_fail inputs "missing $path"
  }
}
if {[llength $failures]} {
  gad_finish
}

if {[catch {

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
read_db $::env(GAD_CLOCK_ODB)
read_spef $spef
read_sdc $::env(GAD_CLOCK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

proc gad_has_clock {pin clock_name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] == $clock_name} {
      return 1
    }
  }
  return 0
}

proc gad_is_buffer {cell} {
  return [regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]
}

proc gad_is_inverter {cell} {
  return [regexp {^sg13g2_inv_} [get_property $cell ref_name]]
}

# Walks the tree of one clock from its source port, through every cell
# whose output still carries the clock in this mode, and records for each
# pin reached the buffers and inverters ahead of it. Buffers whose output
# drives nothing are the tree builder's dummy loads.
proc gad_trace {clock_name} {
  upvar #0 levels levels inverted inverted
  set clock [sta::find_clock $clock_name]
  set buffers {}
  set dummies {}
  set gates {}
  set waiting {}
  foreach source [$clock sources] {
    set net_name [[[sta::sta_to_db_port [$source port]] getNet] getName]
    lappend waiting [list [get_nets $net_name] 0 0]
  }
  set seen {}
  while {[llength $waiting]} {
    lassign [lindex $waiting end] net depth odd
    set waiting [lrange $waiting 0 end-1]
    if {$net == "NULL" || $net == "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    lappend ::clock_nets $net
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] != "input" || ![gad_has_clock $pin $clock_name]} {
        continue
      }
      set name [get_full_name $pin]
      dict set levels $clock_name $name $depth
      dict set inverted $clock_name $name $odd
      set cell [get_cells -of_objects $pin]
      set next_depth $depth
      set next_odd $odd
      if {[gad_is_buffer $cell]} {
        incr next_depth
        set next_odd [expr {$odd ^ [gad_is_inverter $cell]}]
      }
      set driven 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {![gad_has_clock $output $clock_name]} {
          continue
        }
        set out_net [$output net]
        if {$out_net != "NULL" && $out_net != ""} {
          lappend waiting [list $out_net $next_depth $next_odd]
          set driven 1
        }
      }
      if {[gad_is_buffer $cell]} {
        if {$driven} {
          lappend buffers [get_full_name $cell]
        } else {
          lappend dummies [get_full_name $cell]
        }
      } elseif {[string match "sg13g2_*lgcp*" [get_property $cell ref_name]]} {
        lappend gates [get_full_name $cell]
      }
    }
  }
  return [list [llength [lsort -unique $buffers]] [llength [lsort -unique $dummies]] \
    [llength [lsort -unique $gates]]]
}

set levels {}
set inverted {}
set trees {}
set clock_nets {}
foreach clock_name {clk_core clk_video clk_spi} {
  dict set trees $clock_name [gad_trace $clock_name]
  if {[lindex [dict get $trees $clock_name] 0] == 0} {
    gad_fail tree "$clock_name has no clock buffers, so its tree is not built"
  }
}

# Clock nets without parasitics. The nets between a pad and its port have
# no wire in the layout, so they have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  set line [string trim $line]
  if {$line != "" && ![string match "Found *" $line]} {
    dict set unannotated $line 1
  }
}
set bare {}
foreach net [lsort -unique $clock_nets] {
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    if {[dict exists $unannotated [get_full_name $driver]]
        && ![[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isPad]} {
      lappend bare [get_full_name $net]
    }
  }
}
if {[llength $bare]} {
  gad_fail parasitics "[llength $bare] clock nets have no parasitics, such as [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------

# Arrival of the active edge, as the mean of the early and late arrival, so
# that the 5% derates of the SDC cancel, less the time of the source edge.
# A sink behind an odd number of inverters is clocked by the falling edge.
proc gad_latency {pin clock_name odd} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early == "" || $late == ""} {
    return ""
  }
  set edge [lindex [[sta::find_clock $clock_name] waveform] $odd]
  return [expr {($early + $late) / 2.0 - $edge * 1e9}]
}

# An arrival read before the timer has run crashes openroad (signal 11),
# so timing is brought up first.
sta::worst_slack -max

set latency {}
set kinds {}
set places {}
set groups {}
set unreached {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    gad_fail clocks "$name has clocks {$clocks}, one expected"
    continue
  }
  set clock_name [lindex $clocks 0]
  if {![dict exists $levels $clock_name $name]} {
    dict lappend unreached $clock_name $name
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set kinds $name register
  if {[[$inst getMaster] isBlock]} {
    dict set kinds $name memory
  }
  dict set places $name [$inst getLocation]
  set group [expr {[dict get $kinds $name] == "memory" ? "$clock_name memories" : "$clock_name registers"}]
  set value [gad_latency $pin $clock_name [dict get $inverted $clock_name $name]]
  if {$value == ""} {
    gad_fail arrivals "$name has no clock arrival"
    continue
  }
  dict set latency $name $value
  dict lappend groups $group [list $value [dict get $levels $clock_name $name] $name]
}
dict for {clock_name names} $unreached {
  gad_fail tree "[llength $names] sinks of $clock_name are not reached from its source, such as [lindex $names 0]"
}
foreach group {{clk_core registers} {clk_core memories} {clk_video registers} {clk_spi registers}} {
  if {![dict exists $groups $group]} {
    gad_fail sinks "no sinks in $group"
  }
}

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# Each forwarded port is driven by its output pad. The arrival at the pad's
# outside pin counts from the source clock's edge at its own port, through
# the divider flop for rd_clk_o. Levels add the buffers between the last
# pin of the source tree and the pad.
set forwarded {rd_clk_o clk_core vid_clk_o clk_video}
dict for {port clock_name} $forwarded {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set pad_pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  if {[llength $pad_pin] != 1} {
    gad_fail forwarded "$port has no single driver"
    continue
  }
  set value [gad_latency $pad_pin $clock_name 0]
  set cell [get_cells -of_objects $pad_pin]
  set pin [get_pins -of_objects $cell -filter "direction == input"]
  set count 0
  set depth ""
  for {set step 0} {$step < 100 && [llength $pin] == 1} {incr step} {
    if {[dict exists $levels $clock_name [get_full_name $pin]]} {
      set depth [expr {[dict get $levels $clock_name [get_full_name $pin]] + $count}]
      break
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin] == 1} {
      set pin $clock_pin
    } elseif {[gad_is_buffer $cell]} {
      incr count
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
  }
  if {$value == "" || $depth == ""} {
    gad_fail forwarded "$port is not traced back to the $clock_name tree"
    continue
  }
  dict set groups $port [list [list $value $depth [get_full_name $pad_pin]]]
}

# ----------------------------------------------------------------------------
# Skew on timing paths
# ----------------------------------------------------------------------------

# The worst path to every endpoint of each clock, launched and captured by
# that clock. Skew is the capture arrival less the launch arrival, so a
# negative skew costs setup and a positive one costs hold.
# Clock pin of the register or memory port that a path starts or ends at.
# The two-port memory has a clock for each port, named by its first letter.
proc gad_clock_pin {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::latency $name]} {
    return $name
  }
  set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  foreach clock_pin $clock_pins {
    if {[llength $clock_pins] == 1
        || [string index [get_property $pin lib_pin_name] 0] == [string index [get_property $clock_pin lib_pin_name] 0]} {
      set clock_name [get_full_name $clock_pin]
      return [expr {[dict exists $::latency $clock_name] ? $clock_name : ""}]
    }
  }
  return ""
}

set path_skews {}
foreach clock_name {clk_core clk_video clk_spi} {
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -from [get_clocks $clock_name] \
      -to [get_clocks $clock_name] -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end check_role] != $side} {
        continue
      }
      set launch [gad_clock_pin [get_property $end startpoint]]
      set capture [gad_clock_pin [[$end target_clk_path] pin]]
      if {$launch == "" || $capture == ""} {
        continue
      }
      set kind "$clock_name [dict get $kinds $launch] to [dict get $kinds $capture]"
      set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
      dict lappend path_skews $kind [list $side $skew [get_property $end slack] $launch $capture]
    }
  }
}
foreach clock_name {clk_core clk_video clk_spi} {
  if {![dict exists $path_skews "$clock_name register to register"]} {
    gad_fail paths "no register to register paths of $clock_name"
  }
}

# ----------------------------------------------------------------------------
# Tree targets
# ----------------------------------------------------------------------------

# Least, mean, median and greatest of a list
proc gad_stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

set judged {}

proc gad_judge {item passed text} {
  lappend ::judged [list $item [expr {$passed ? "PASS" : "FAIL"}] $text]
  if {!$passed} {
    gad_fail $item $text
  }
}

if {$corner == "slow"} {
  lassign [dict get $trees clk_core] core_buffers core_dummies
  gad_judge dummies [expr {$core_dummies <= $target_dummies}] \
    "$core_dummies dummy loads on the clk_core tree, target at most $target_dummies"

  # The buffer count is a figure only, because each clock gate and clone
  # drives one buffer beside it. The kit's gate cell breaks the clock slew
  # limit on its leaves.
  set core_cells [expr {$core_buffers + $core_dummies}]
  lappend judged [list buffers - \
    "$core_cells clk_core tree buffers and dummy loads ($core_buffers and $core_dummies), a figure and no target"]

  if {[dict exists $groups {clk_core registers}]} {
    set entries [dict get $groups {clk_core registers}]
    set deepest [lindex [lsort -integer -index 1 $entries] end]
    set deep 0
    foreach entry $entries {
      incr deep [expr {[lindex $entry 1] > $target_levels}]
    }
    gad_judge levels [expr {$deep == 0}] \
      "$deep of [llength $entries] clk_core registers deeper than $target_levels levels, up to [lindex $deepest 1] at [lindex $deepest 2]"

    lassign [gad_stats [lmap entry $entries {lindex $entry 0}]] least mean - most
    gad_judge spread [expr {$most - $least <= $target_spread}] \
      [format "clk_core registers arrive %.3f to %.3f ns, spread %.3f ns, target at most %.3f ns" \
        $least $most [expr {$most - $least}] $target_spread]
    gad_judge insertion [expr {$mean < $target_insertion}] \
      [format "mean arrival of the clk_core registers %.4f ns, target below %.3f ns" $mean $target_insertion]
  } else {
    foreach item {levels spread insertion} {
      gad_judge $item 0 "no clk_core registers to judge"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Paths of least setup skew, greatest hold skew, worst setup and hold slack
proc gad_path_stats {path_kinds} {
  set setup {}
  set hold {}
  foreach kind $path_kinds {
    if {[dict exists $::path_skews $kind]} {
      foreach entry [dict get $::path_skews $kind] {
        lappend [lindex $entry 0] $entry
      }
    }
  }
  return [list [lindex [lsort -real -index 1 $setup] 0] [lindex [lsort -real -index 1 $hold] end] \
    [lindex [lsort -real -index 2 $setup] 0] [lindex [lsort -real -index 2 $hold] 0] [llength $setup]]
}

proc gad_value {entry index} {
  if {$entry == ""} {
    return "-"
  }
  return [format %.3f [lindex $entry $index]]
}

set lines {}
lappend lines "Clock tree figures, mode func, corner $corner_name"
lappend lines "Generated by flow/lib/clock_figures.tcl from"
lappend lines "  [file normalize $::env(GAD_CLOCK_ODB)]"
lappend lines "  [file normalize $spef]"
lappend lines ""
lappend lines "Arrival: ns from the source edge at the clock's port to the sink, mean of early and late."
lappend lines "Path skew: capture less launch arrival on the worst path to each endpoint of the clock,"
lappend lines "the least over setup paths and the greatest over hold paths."
lappend lines "Levels: buffers and inverters from the port to the sink. Clock gates are not counted."
lappend lines ""
lappend lines [format "%-19s %5s  %-23s %6s  %-15s  %-12s  %s" "" "" \
  "Arrival" "" "Path skew" "Levels" "Tree cells"]
lappend lines [format "%-19s %5s %7s %7s %7s %7s %7s %7s %4s %4s %4s %7s %6s %6s" \
  Sinks Count Min Mean Max Spread Setup Hold Min Typ Max Buffers Dummy Gates]
lappend lines [string repeat - 111]
set rows {
  {clk_core registers}  clk_core  {{clk_core register to register}}
  {clk_core memories}   ""        {{clk_core register to memory}}
  {clk_video registers} clk_video {{clk_video register to register}}
  {clk_spi registers}   clk_spi   {{clk_spi register to register}}
  rd_clk_o              ""        {}
  vid_clk_o             ""        {}
}
foreach {group clock_name path_kinds} $rows {
  if {![dict exists $groups $group]} {
    continue
  }
  set entries [dict get $groups $group]
  lassign [gad_stats [lmap entry $entries {lindex $entry 0}]] least mean - most
  lassign [gad_stats [lmap entry $entries {lindex $entry 1}]] depth_least - depth_typical depth_most
  lassign [gad_path_stats $path_kinds] setup hold
  set tree {"" "" ""}
  if {$clock_name != ""} {
    set tree [dict get $trees $clock_name]
  }
  lappend lines [format "%-19s %5d %7.3f %7.3f %7.3f %7.3f %7s %7s %4d %4d %4d %7s %6s %6s" $group \
    [llength $entries] $least $mean $most [expr {$most - $least}] [gad_value $setup 1] \
    [gad_value $hold 1] $depth_least $depth_typical $depth_most {*}$tree]
}

lappend lines ""
if {$corner == "slow"} {
  lappend lines "Targets of the clk_core tree"
  lappend lines ""
  foreach entry $judged {
    lappend lines [format "%-10s %-5s %s" {*}$entry]
  }
} else {
  lappend lines "Targets of the clk_core tree: judged at the slow corner only"
}

lappend lines ""
lappend lines "Memory clock pins, with their lead over the mean of the clk_core registers"
lappend lines ""
lappend lines [format "%-36s %8s %8s %7s" Pin Arrival Lead Levels]
lappend lines [string repeat - 62]
lassign [gad_stats [lmap entry [dict get $groups {clk_core registers}] {lindex $entry 0}]] - core_mean
foreach entry [lsort -index 2 [dict get $groups {clk_core memories}]] {
  lassign $entry value depth name
  lappend lines [format "%-36s %8.3f %8.3f %7d" $name $value [expr {$core_mean - $value}] $depth]
}

lappend lines ""
lappend lines "Path skew by launch and capture, and the skew of the paths of worst slack"
lappend lines ""
lappend lines [format "%-32s %6s %7s %7s %9s %7s %9s %7s" Paths Ends Setup Hold \
  "Setup WNS" Skew "Hold WNS" Skew]
lappend lines [string repeat - 92]
foreach kind [lsort [dict keys $path_skews]] {
  lassign [gad_path_stats [list $kind]] setup hold worst_setup worst_hold count
  lappend lines [format "%-32s %6d %7s %7s %9s %7s %9s %7s" $kind $count [gad_value $setup 1] \
    [gad_value $hold 1] [gad_value $worst_setup 2] [gad_value $worst_setup 1] \
    [gad_value $worst_hold 2] [gad_value $worst_hold 1]]
}

lappend lines ""
lappend lines "Paths of greatest skew, launch clock pin then capture clock pin"
lappend lines ""
foreach kind [lsort [dict keys $path_skews]] {
  lassign [gad_path_stats [list $kind]] setup hold
  foreach entry [list $setup $hold] {
    if {$entry == ""} {
      continue
    }
    lassign $entry side skew slack launch capture
    lappend lines [format "%-36s %-5s skew %7.3f slack %7.3f" $kind $side $skew $slack]
    lappend lines "    $launch"
    lappend lines "    $capture"
  }
}

foreach group {{clk_core registers} {clk_video registers} {clk_spi registers}} {
  lappend lines ""
  lappend lines "Earliest and latest $group, placed at (x, y) in um"
  lappend lines ""
  set sorted [lsort -real -index 0 [dict get $groups $group]]
  foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
    lassign $entry value depth name
    lassign [dict get $places $name] x y
    lappend lines [format "%-56s %7.3f %4d %6.0f %6.0f" $name $value $depth \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

file mkdir $::env(GAD_CLOCK_BUILD)
set report [open [file join $::env(GAD_CLOCK_BUILD) clock_figures_$corner_name.rpt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

} error]} {
  gad_fail clock_figures "error: $error"
}
gad_finish
