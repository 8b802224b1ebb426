# ============================================================================
# pdn.tcl
# Core grid, core ring and SRAM straps
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on Metal1, TopMetal1 stripes north to south and TopMetal2 stripes
# east to west over the whole core, the macros included.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 \
  -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM straps
# ----------------------------------------------------------------------------

# The SRAM supply pins run north to south on Metal4: VDD! over the 39 um
# periphery at the pin edge, VDDARRAY! over the array, VSS! over both.
# Metal5 straps at a 20 um pitch put a VDD strap over the periphery in
# either orientation and carry the pins up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
