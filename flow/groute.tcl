# ============================================================================
# groute.tcl : global route and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/hold.odb
read_corners
source $platform/setRC.tcl
set clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_variation
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7, clocks from M4 up, and M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree's double-spaced clock roots crowded M2, M4 and M6 along the window
# SRAMs' edge (106 overflows, run dce). Without them, and with a 0.15
# adjustment, the same database routed globally with no overflow.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set_global_routing_layer_adjustment M2-M7 0.15
# Routed around the SRAMs, the nets of the worst paths doubled in length and
# capacitance (run dce2). Resistance-aware layer assignment takes the critical
# nets over the SRAMs on the upper layers instead.
global_route -congestion_iterations 30 -resistance_aware -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 1 > $build/global_route.rpt
report_tns -digits 1 >> $build/global_route.rpt
report_worst_slack -min -digits 1 >> $build/global_route.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Routed wires load the placement's drivers more than its estimate did, which
# broke the slew limit on long nets and left setup 0.2 ns short (run dce).
repair_design_with_test_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_timing.rpt

# The hold buffers and their legalization took setup from -18.0 ps back to
# -71.4 ps (run dce4), so setup is repaired once more on the new routes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_final.rpt

estimate_parasitics -global_routing
report_wns -digits 1 >> $build/global_route.rpt
report_tns -digits 1 >> $build/global_route.rpt
report_worst_slack -min -digits 1 >> $build/global_route.rpt
report_check_types -max_slew -max_capacitance -violators > $build/global_route_drv.rpt
write_db $build/global_route.odb
