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
# Insertion delay at every register clock pin, by group and clock
# ----------------------------------------------------------------------------
# Group 0 also holds the pclk registers, whose tree is timed on its own, so
# each group is split by the clock that reaches its registers in func.
set block [ord::get_db_block]
set delays [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
  set group [clock_group $inst]
  set pin   [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == CLK"]
  set clock [get_property [lindex [get_property $pin clocks] 0] name]
  set time  [get_property $pin arrival_max_rise]
  if {$clock eq "" || $time eq "" || $time eq "INF"} { error "no clock arrival at [$inst getName]" }
  dict lappend delays [list $group $clock] $time
}

set report [open $build/clock_groups.rpt w]
puts $report [format "%-6s %-6s %-7s %-9s %-9s %-9s %-9s" group clock flops min_ps mean_ps max_ps skew_ps]
set means {}
foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $delays]]] {
  lassign $key group clock
  set values [dict get $delays $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$clock eq "clk"} { lappend means $mean }
  puts $report [format "%-6d %-6s %-7d %-9.1f %-9.1f %-9.1f %-9.1f" $group $clock [llength $values] $low $mean $high [expr {$high - $low}]]
}
if {[llength $means] != 4} { error "found clk registers in [llength $means] of the four groups" }
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts $report [format "spread of the clk group means %.1f ps (target 20 ps)" $spread]
close $report
puts [exec cat $build/clock_groups.rpt]
if {$spread > 20.0} { puts "FAIL group trees differ by [format %.1f $spread] ps"; exit 1 }
