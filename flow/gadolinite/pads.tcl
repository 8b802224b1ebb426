# ============================================================================
# pads.tcl
# Pad ring from the pad list
# ============================================================================

source $::env(GAD_LIB_DIR)/util.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ring supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set io_length $::env(IO_LENGTH)

make_fake_io_site -name IOLibSite  -width 1          -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          $io_offset

# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

# Signal pads are found from their port, supply pads from their instance
# name (u_pad_vdd_n0 and so on).
set supply_pads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master]} {
    regexp {^u_pad_([a-z]+_[nesw][0-9]+)[./]} [$inst getName] match supply
    dict set supply_pads $supply $inst
  }
}

set expected_master {
  in    sg13g2_IOPadIn
  out   sg13g2_IOPadOut16mA
  vdd   sg13g2_IOPadVdd
  vss   sg13g2_IOPadVss
  iovdd sg13g2_IOPadIOVdd
  iovss sg13g2_IOPadIOVss
}

set edges {north {} east {} south {} west {}}
set listed {}
set file [open $::env(GAD_PAD_LIST)]
foreach line [split [read $file] "\n"] {
  if {$line == "" || [string index $line 0] == "#" || [string match "edge,*" $line]} {
    continue
  }
  lassign [split $line ","] edge pad kind
  if {$kind == "in" || $kind == "out"} {
    set inst [gad_pad_of_port $pad]
  } elseif {[dict exists $supply_pads $pad]} {
    set inst [dict get $supply_pads $pad]
  } else {
    utl::error FLW 820 "Supply pad $pad of the pad list is not in the design."
  }
  set master [[$inst getMaster] getName]
  if {$master != [dict get $expected_master $kind]} {
    utl::error FLW 821 "Pad $pad is $master, the pad list says $kind."
  }
  dict lappend edges $edge $inst
  lappend listed [$inst getName]
}
close $file

foreach inst [$block getInsts] {
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]] && \
      [lsearch -exact $listed [$inst getName]] < 0} {
    utl::error FLW 822 "Pad cell [$inst getName] is missing from the pad list."
  }
}

# ----------------------------------------------------------------------------
# Pad positions
# ----------------------------------------------------------------------------

# Pads are spread evenly between the corners, and between fixed pads, so
# that every neighbour pair keeps a gap for an I/O filler. Some supply
# pads break the kit's rules where they abut another pad.
set die_side  [ord::dbu_to_microns [[$block getDieArea] dx]]
set row_start [expr {$io_offset + $io_length}]
set row_end   [expr {$die_side - $io_offset - $io_length}]
set pad_width 80.0

# The clock pad faces the gap between banks 0 and 1 of the top macro row,
# which starts at the core's west edge.
lassign [gad_core_box] core_x
set bank_width [ord::dbu_to_microns [[[gad_find_inst u_bank0.u_sram.u_macro] getMaster] getWidth]]
set clock_pad [gad_pad_of_port clk_i]
set fixed_centre [dict create \
  [$clock_pad getName] [expr {$core_x + $bank_width + $::env(GAD_CLOCK_GAP_UM) / 2.0}]]

proc pad_positions {pads fixed start end width} {
  set positions {}
  set segment {}
  foreach inst [concat $pads END] {
    if {$inst == "END"} {
      set stop $end
    } elseif {[dict exists $fixed [$inst getName]]} {
      set stop [expr {[dict get $fixed [$inst getName]] - $width / 2.0}]
    } else {
      lappend segment $inst
      continue
    }
    set count [llength $segment]
    if {$count > 0} {
      set slot [expr {($stop - $start) / $count}]
      if {$slot < $width + 1.0} {
        utl::error FLW 823 "[llength $segment] pads do not fit between $start and $stop um."
      }
      set index 0
      foreach pad $segment {
        set centre [expr {$start + $slot * ($index + 0.5)}]
        lappend positions $pad [expr {round($centre - $width / 2.0)}]
        incr index
      }
    }
    if {$inst != "END"} {
      lappend positions $inst [expr {round($stop)}]
      set start [expr {$stop + $width}]
    }
    set segment {}
  }
  return $positions
}

set rows {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST}
foreach {edge row} $rows {
  set positions [pad_positions [dict get $edges $edge] $fixed_centre \
    $row_start $row_end $pad_width]
  foreach {inst location} $positions {
    place_pad -row $row -location $location [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Corners, fillers and bond pads
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach {edge row} $rows {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
