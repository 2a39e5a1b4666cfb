# ============================================================================
# hold_shift.tcl : hold repair of the shift mode at the fast corner
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/cts.odb

read_corners
source $platform/setRC.tcl
set_estimate_rc
set clock_tree_built 1
read_sdc $root/constraints/shift.sdc
set_propagated_clock [all_clocks]
set_variation

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Shift paths run flop to flop along the chains, so this adds delay cells on
# the scan inputs that the functional repair left alone.
set_dont_use $dont_use
unset_dont_use [get_lib_cells */HB*]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $build/hold_shift_paths.rpt
report_worst_slack -min -digits 1 > $build/hold_shift.rpt
report_worst_slack -max -digits 1 >> $build/hold_shift.rpt
report_design_area >> $build/hold_shift.rpt
write_db $build/hold.odb
