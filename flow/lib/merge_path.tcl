# ============================================================================
# merge_path.tcl
# Worst path into the bank merge registers of a placed database
# ============================================================================

# The figures of the bank notes' merge-path tables: the worst setup path at
# the slow corner into the W stage's merge registers (w_cell and w_base of
# every bank), with propagated clocks and wires estimated from the
# placement with the platform's RC. Inputs from the environment: ODB (a
# database after the tree, such as 4_cts.odb) and SDC (its constraints).
#
#   ODB=.../4_cts.odb SDC=.../4_cts.sdc openroad -no_init -exit flow/lib/merge_path.tcl

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root  [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $flow_home/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ends [get_cells -hierarchical {u_bank*.w_cell* u_bank*.w_base*}]
if {[llength $ends] == 0} {
  puts "FAIL  merge_path  no merge registers in $::env(ODB)"
  exit 1
}
puts "merge registers: [llength $ends]"
report_checks -path_delay max -to $ends -group_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
