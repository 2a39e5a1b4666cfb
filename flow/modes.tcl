# ============================================================================
# modes.tcl : constraint checks of one mode on the placed design
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

read_db $build/place.odb
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
read_sdc $root/constraints/$mode.sdc

# An unconstrained endpoint, an unclocked register, a port without delay or a loop fails the mode.
check_setup -verbose > $build/check_setup_$mode.rpt
if {[file size $build/check_setup_$mode.rpt] > 0} { error "check_setup found problems in $mode, see $build/check_setup_$mode.rpt" }
