# ============================================================================
# place_repair.tcl : electrical and setup repair, then legalization
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/stitch.odb
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
set_estimate_rc
read_sdc $root/constraints/func.sdc
set_dont_use $dont_use
set_variation

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
buffer_shift_clock_ports
repair_design_with_test_pins
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Timing and checkpoint
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/repair_paths.rpt
report_tns -digits 1 > $build/repair.rpt
report_wns -digits 1 >> $build/repair.rpt
report_design_area >> $build/repair.rpt
write_db $build/repair.odb
