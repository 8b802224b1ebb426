# ============================================================================
# corner_rc.tcl
# Wire capacitance per corner, as sign-off extracts it
# ============================================================================

# Sign-off extracts the slow corner at maximum RC and the fast corner at
# minimum RC, which its SPEF files carry as a capacitance unit of 1.12 pF
# and 0.88 pF. The platform's wire models are nominal, so on the r8 routed
# database the flow read the slow corner at -0.26 ns where sign-off read
# -0.61 ns, with the same timer and constraints. The platform's layer and
# wire values are set again for each corner with the capacitance scaled.
set ::gad_corner_cap_scale {slow 1.12 fast 0.88}

proc gad_corner_rc {} {
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $source] \n]
  close $source
  set corners [sta::scenes]
  set count 0
  foreach {corner scale} $::gad_corner_cap_scale {
    if {$corner ni $corners} {
      continue
    }
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
      }
      set scaled {}
      set next_is_cap 0
      foreach word $arguments {
        if {$next_is_cap} {
          set word [expr {$word * $scale}]
        }
        set next_is_cap [expr {$word eq "-capacitance"}]
        lappend scaled $word
      }
      $command -corner $corner {*}$scaled
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 898 "No wire models set per corner from $::env(PLATFORM_DIR)/setRC.tcl."
  }

  # Clock nets are routed on the layers of GAD_CLOCK_LAYERS only, so their
  # wire model is the mean of those layers', not the platform's clock wire,
  # which has about the resistance of Metal2.
  set resistance 0.0
  set capacitance 0.0
  foreach layer $::env(GAD_CLOCK_LAYERS) {
    set found 0
    foreach line $lines {
      if {[regexp "^\\s*set_layer_rc\\s+-layer\\s+$layer\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)" $line -> r c]} {
        set resistance [expr {$resistance + $r}]
        set capacitance [expr {$capacitance + $c}]
        set found 1
      }
    }
    if {!$found} {
      utl::error FLW 897 "No wire model for clock layer $layer in $::env(PLATFORM_DIR)/setRC.tcl."
    }
  }
  set layers [llength $::env(GAD_CLOCK_LAYERS)]
  foreach {corner scale} $::gad_corner_cap_scale {
    if {$corner in $corners} {
      set_wire_rc -corner $corner -clock -resistance [expr {$resistance / $layers}] \
        -capacitance [expr {$capacitance / $layers * $scale}]
    }
  }
  utl::info FLW 899 "Wire capacitance scaled per corner: $::gad_corner_cap_scale; clock wires as $::env(GAD_CLOCK_LAYERS)."
}

# Copies of one SPEF file with the capacitance unit of each corner, read
# into that corner
proc gad_read_corner_spef {spef} {
  foreach corner [sta::scenes] {
    set scale 1.0
    if {[dict exists $::gad_corner_cap_scale $corner]} {
      set scale [dict get $::gad_corner_cap_scale $corner]
    }
    set copy "[file rootname $spef]_$corner.spef"
    set input [open $spef]
    set output [open $copy w]
    set header 1
    while {[gets $input line] >= 0} {
      if {$header && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set header 0
      }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $copy
  }
}
