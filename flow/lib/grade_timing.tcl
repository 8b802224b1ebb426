# ============================================================================
# grade_timing.tcl
# Setup of a final netlist against one speed grade's mode constraints, at one
# corner, for the endpoint groups of timing_groups.py
# ============================================================================
#
# Run by OpenROAD (openroad -exit), with
#   GAD_LIBS     Liberty files of the corner (cells, pads, memories)
#   GAD_ODB      final database, GAD_SPEF its parasitics at the same corner;
#                with GAD_SPEF empty, wires are estimated from the placement
#                with the layer values of GAD_RC
#   GAD_SDC      the grade's mode file (func.sdc, func_120.sdc, ...)
#   GAD_PATH_DELAY  max (setup, the default) or min (hold)
#   GAD_PATH_COUNT  worst paths in .paths, 10 by default
#   GAD_REPORT   output prefix: .summary, .ends (every failing endpoint with
#                its startpoint, for timing_groups.py) and .paths (the ten
#                worst paths with clock latency)
# One corner is loaded, so that no clock latency mixes corners.

foreach lib $::env(GAD_LIBS) { read_liberty $lib }
# The database, not the netlist, holds the antenna diodes that the
# parasitics name.
read_db $::env(GAD_ODB)
read_sdc $::env(GAD_SDC)

# A placed or tree database has no parasitics of its own: its wires are
# estimated with the platform's layer values, as the flow does.
if {$::env(GAD_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GAD_SPEF)] 1]
  read_spef $::env(GAD_SPEF)
  sta::set_path_divider /
} else {
  source $::env(GAD_RC)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Setup (max) or hold (min); the summary keys say which
set side [expr {[info exists ::env(GAD_PATH_DELAY)] ? $::env(GAD_PATH_DELAY) : "max"}]
set check [dict get {max setup min hold} $side]
set count [expr {[info exists ::env(GAD_PATH_COUNT)] ? $::env(GAD_PATH_COUNT) : 10}]

set summary [open $::env(GAD_REPORT).summary w]
puts $summary [format "%s_wns_ns %.3f" $check [sta::worst_slack -$side]]
puts $summary [format "%s_tns_ns %.3f" $check [sta::total_negative_slack -$side]]

# The memories' own pins: reads out of them and inputs into them, which the
# early memory clock helps and costs
set memories [get_cells *u_macro]
foreach {figure direction} {sram_read_wns_ns -from sram_input_wns_ns -to} {
  set path_end [lindex [find_timing_paths -path_delay $side $direction $memories] 0]
  puts $summary [format "%s %.3f" $figure [get_property $path_end slack]]
}
close $summary

# Failing endpoints
set ends [open $::env(GAD_REPORT).ends w]
puts $ends "slack_ns\tstartpoint\tendpoint"
foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
  puts $ends [format "%.3f\t%s\t%s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $ends

sta::redirect_file_begin $::env(GAD_REPORT).paths
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3
sta::redirect_file_end
