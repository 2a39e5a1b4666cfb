# ============================================================================
# clock_groups.tcl : insertion delay and skew of the four group trees
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/cts.odb"}]
read_db $odb_file
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
set clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
# A routed database is timed on its extracted parasitics when SPEF names them.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] .. flow scan_groups.tcl]

# ----------------------------------------------------------------------------
# Arrival at every register clock pin, by group
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach group {0 1 2 3} { set arrivals($group) {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set group [clock_group $inst]
  set pin   [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == CLK"]
  set time  [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF"} { error "no clock arrival at [$inst getName]" }
  lappend arrivals($group) $time
}

set report [open $build/clock_groups.rpt w]
puts $report [format "%-6s %-7s %-9s %-9s %-9s %-9s" group flops min_ps mean_ps max_ps skew_ps]
set means {}
foreach group {0 1 2 3} {
  set values $arrivals($group)
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend means $mean
  puts $report [format "%-6d %-7d %-9.1f %-9.1f %-9.1f %-9.1f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
}
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts $report [format "spread of the group means %.1f ps (target 20 ps)" $spread]
close $report
puts [exec cat $build/clock_groups.rpt]
if {$spread > 20.0} { puts "FAIL group trees differ by [format %.1f $spread] ps"; exit 1 }
