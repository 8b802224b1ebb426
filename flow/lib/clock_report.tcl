# ============================================================================
# clock_report.tcl
# Clock arrival at registers and memories
# ============================================================================

# Latest rising arrival of each register clock pin, by clock, and the lead
# of every memory clock pin over the mean of the core registers.
set report [open $::env(REPORTS_DIR)/4_clock_arrival.rpt w]
array set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match "sg13g2_sdf*" $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival == ""} {
    continue
  }
  lappend arrivals([get_name [lindex $clocks 0]]) $arrival
}

puts $report [format "%-14s %6s %8s %8s %8s %8s" clock flops min mean p90 max]
foreach clock [lsort [array names arrivals]] {
  set sorted [lsort -real $arrivals($clock)]
  set count [llength $sorted]
  set sum 0.0
  foreach arrival $sorted {
    set sum [expr {$sum + $arrival}]
  }
  set mean($clock) [expr {$sum / $count}]
  puts $report [format "%-14s %6d %8.3f %8.3f %8.3f %8.3f" $clock $count [lindex $sorted 0] \
    $mean($clock) [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
}

puts $report ""
puts $report [format "%-44s %8s %8s" "memory clock pin" arrival lead]
foreach pin [get_pins -hierarchical {*u_macro/A_CLK *u_macro/B_CLK}] {
  set arrival [get_property $pin arrival_max_rise]
  puts $report [format "%-44s %8.3f %8.3f" [get_full_name $pin] $arrival \
    [expr {$mean(clk_core) - $arrival}]]
}
close $report
