# ============================================================================
# sram_clock_lead.tcl : SRAM clock arrival against its collar registers
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
read_db $::env(CHECK_ODB)
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
set clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Arrivals at SS, extracted, without derates
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set report [open $build/sram_clock_lead.rpt w]
puts $report [format "%-40s %-8s %-9s %-6s %s" sram sram_ps collar_ps flops lead_ps]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set sram_time ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[regexp {/(clk|wclk|rclk)$} [get_full_name $pin]]} { set sram_time [get_property $pin arrival_max_rise] }
  }
  regsub {_sram\.u_macro$} $name {_collar} collar
  set times {}
  foreach flop [get_cells -quiet "${collar}.*"] {
    set pin [get_pins -quiet -of_objects $flop -filter "name == CLK"]
    if {$pin ne ""} { lappend times [get_property $pin arrival_max_rise] }
  }
  if {$sram_time eq "" || $sram_time eq "INF" || [llength $times] == 0 || "INF" in $times} {
    error "no clock arrival for $name or its collar"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-40s %-8.1f %-9.1f %-6d %.1f" $name $sram_time $mean [llength $times] [expr {$mean - $sram_time}]]
  incr count
}
close $report
if {$count != 14} { error "found $count SRAMs, expected 14" }
puts [exec cat $build/sram_clock_lead.rpt]
