# ============================================================================
# hold_classes.tcl
# Hold endpoints by class, clock pair and corner
# ============================================================================

proc gad_hold_class {path} {
  set pin [get_property $path endpoint]
  set start [get_property $path startpoint_clock]
  set end [get_property $path endpoint_clock]
  set start_name [expr {$start eq "" ? "none" : [get_name $start]}]
  set end_name [expr {$end eq "" ? "none" : [get_name $end]}]
  if {[$pin is_top_level_port]} {
    return [list port $start_name $end_name]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set term [get_property $pin lib_pin_name]
  if {[[$inst getMaster] isBlock]} {
    set class sram
  } elseif {$term in {SCD SCE}} {
    set class scan
  } elseif {$start_name ne $end_name} {
    set class crossing
  } else {
    set class other
  }
  return [list $class $start_name $end_name]
}

# Endpoints under the margin, one line a class, clock pair and corner
proc gad_hold_classes {label margin} {
  set report [open $::env(REPORTS_DIR)/4_hold_classes.rpt a]
  puts $report "== $label (slack under $margin ns)"
  foreach corner_name [sta::scenes] {
    array unset count
    array unset worst
    foreach path [find_timing_paths -path_delay min -corner $corner_name -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set key [join [gad_hold_class $path] " "]
      set slack [get_property $path slack]
      incr count($key)
      if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
      }
    }
    set total 0
    foreach key [lsort [array names count]] {
      lassign $key class start end
      puts $report [format "%-5s %-9s %-14s %-14s %6d %8.3f" $corner_name $class $start $end \
        $count($key) $worst($key)]
      incr total $count($key)
    }
    utl::info FLW 891 "$label: $corner_name $total hold endpoints under $margin ns."
  }
  close $report
}
