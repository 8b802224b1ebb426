# ============================================================================
# handoff_netlist.tcl
# Timing and physical netlists of the final database
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
set folder $::env(GAD_HANDOFF)

# ----------------------------------------------------------------------------
# Timing netlist
# ----------------------------------------------------------------------------

# Fill, decap, pad fillers, corners and bond pads are left out. Antenna
# diodes stay in, because the parasitics name them and their pins load
# the nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP.*|PAD_SPACER|COVER.*)$} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
utl::info FLW 920 "Timing netlist leaves out [llength $physical] physical-only masters."
write_verilog -remove_cells $physical $folder/gadolinite.v

# ----------------------------------------------------------------------------
# Physical netlist
# ----------------------------------------------------------------------------

write_verilog -include_pwr_gnd $folder/gadolinite_physical.v
