# ============================================================================
# place.tcl : global placement and first timing in func
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/scan.odb
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
read_sdc $root/constraints/func.sdc

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
# An unconstrained endpoint, an unclocked register or a loop stops the flow here.
check_setup -verbose > $build/check_setup.rpt
if {[file size $build/check_setup.rpt] > 0} { error "check_setup found problems, see $build/check_setup.rpt" }

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_dont_use $dont_use
global_placement -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Timing and checkpoint
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/place_paths.rpt
report_tns -digits 1 > $build/place.rpt
report_wns -digits 1 >> $build/place.rpt
report_worst_slack -max -digits 1 >> $build/place.rpt
report_design_area >> $build/place.rpt
write_db $build/place.odb
