# ============================================================================
# check_flow.tcl
# Constraint, macro and supply checks on a placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(GAD_LIB_DIR)/util.tcl

set database $::env(RESULTS_DIR)/$::env(GAD_CHECK_ODB)
read_db $database

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The committed SDC is read again here, because the flow's own copy is
# rewritten by the timer and drops whatever matched nothing.
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(GAD_SDC_FILE)} message]
set text [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-[0-9]+.*$} $text]
if {$read_failed} {
  lappend warnings $message
}
verdict sdc_read [expr {[llength $warnings] == 0}] \
  "[llength $warnings] warnings reading [file tail $::env(GAD_SDC_FILE)]"
foreach line [lrange $warnings 0 19] {
  puts "      $line"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
# A forwarded clock's own output port carries the clock, not data, so it
# has no output delay and is not counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set endpoints {}
foreach line [lrange [split [string trim $text] "\n"] 1 end] {
  set name [string trim $line]
  if {$name ne "" && [lsearch -exact $clock_ports $name] < 0} {
    lappend endpoints $name
  }
}
verdict unconstrained [expr {[llength $endpoints] == 0}] \
  "[llength $endpoints] unconstrained endpoints, forwarded clock ports aside"
foreach name [lrange $endpoints 0 19] {
  puts "      $name"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [gad_core_site]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

set macros [gad_macros]
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || \
      ([$box yMin] - [$core yMin]) % [$site getHeight] != 0 || \
      [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "$name is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "$name is turned by 90 degrees ([$inst getOrient])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && \
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros [expr {[llength $problems] == 0 && [llength $macros] > 0}] \
  "[llength $macros] macros, [llength $problems] problems"
foreach line $problems {
  puts "      $line"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_pins] == 0}] \
  "[llength $open_pins] supply pins on no net"
foreach line [lrange $open_pins 0 19] {
  puts "      $line"
}

# Before detailed placement the cells are off their rows, so only the
# grid, the macros and the pads are checked for connection.
set grid_args {}
if {$::env(GAD_CHECK_STAGE) == "global"} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set failed [catch {check_power_grid -net $net {*}$grid_args} result]
  set text [sta::redirect_string_end]
  set connected [expr {!$failed && $result == 1 && \
    ![regexp {(WARNING|ERROR) PSM} $text]}]
  verdict "grid_$net" $connected [lindex [split [string trim $text] "\n"] 0]
}

if {$failures > 0} {
  puts "$failures checks failed on [file tail $database]"
  exit 1
}
puts "all checks passed on [file tail $database]"
