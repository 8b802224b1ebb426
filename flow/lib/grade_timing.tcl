# ============================================================================
# grade_timing.tcl
# Setup of a final netlist against one speed grade's mode constraints, at one
# corner, for the endpoint groups of timing_groups.py
# ============================================================================
#
# Run by OpenROAD (openroad -exit), with
#   GAD_LIBS     Liberty files of the corner (cells, pads, memories)
#   GAD_ODB      final database, GAD_SPEF its parasitics at the same corner
#   GAD_SDC      the grade's mode file (func.sdc, func_120.sdc, ...)
#   GAD_REPORT   output prefix: .summary, .ends (every failing endpoint with
#                its startpoint, for timing_groups.py) and .paths (the ten
#                worst paths with clock latency)
# One corner is loaded, so that no clock latency mixes corners.

foreach lib $::env(GAD_LIBS) { read_liberty $lib }
# The database, not the netlist, holds the antenna diodes that the
# parasitics name.
read_db $::env(GAD_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GAD_SPEF)] 1]
read_spef $::env(GAD_SPEF)
sta::set_path_divider /
read_sdc $::env(GAD_SDC)
set_propagated_clock [all_clocks]

set summary [open $::env(GAD_REPORT).summary w]
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]

# The memories' own pins: reads out of them and inputs into them, which the
# early memory clock helps and costs
set memories [get_cells *u_macro]
foreach {figure direction} {sram_read_wns_ns -from sram_input_wns_ns -to} {
  set path_end [lindex [find_timing_paths -path_delay max $direction $memories] 0]
  puts $summary [format "%s %.3f" $figure [get_property $path_end slack]]
}
close $summary

# Failing endpoints
set ends [open $::env(GAD_REPORT).ends w]
puts $ends "slack_ns\tstartpoint\tendpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
  puts $ends [format "%.3f\t%s\t%s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $ends

sta::redirect_file_begin $::env(GAD_REPORT).paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3
sta::redirect_file_end
