# ============================================================================
# captures.tcl
# Memory output registers beside their macro pins
# ============================================================================

# A register loaded straight from a memory output of the macros named in
# GAD_CAPTURE_MACROS goes GAD_CAPTURE_OFFSET_UM out from its pin, just
# outside the halo. The
# global placer had left the age plane's stamps about 200 um from the pins,
# behind two wire buffers (0.40 ns), where the read from the macro missed the
# 120 MHz grade by 0.24 ns, while the paths out of those registers had
# 1.6 ns to spare (runs/t27.rst).

set block  [ord::get_db_block]
set offset [ord::microns_to_dbu $::env(GAD_CAPTURE_OFFSET_UM)]
set moved  0

foreach name $::env(GAD_CAPTURE_MACROS) {
  set macro [$block findInst $name]
  if {$macro == "NULL"} {
    utl::error FLW 870 "Memory $name not found."
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] == "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set register [$load getInst]
    if {![[$register getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
      continue
    }

    # Out across the edge that the pin lies on
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                   [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $offset}] }
      1 { set x [expr {[$box xMax] + $offset}] }
      2 { set y [expr {[$box yMin] - $offset}] }
      3 { set y [expr {[$box yMax] + $offset}] }
    }
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 871 "$moved memory output registers moved beside their pins."
