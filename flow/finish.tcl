# ============================================================================
# finish.tcl : final database, DEF, netlist and extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/eco.odb
read_corners
source $platform/setRC.tcl
set clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_variation

# ----------------------------------------------------------------------------
# Threshold voltage swaps
# ----------------------------------------------------------------------------
# The eco stage can leave a path a few ps short at SS. Its cells move to
# SLVT, whose cells have the same outline and pins, so no wire changes and
# the eco stage's extraction still holds. A round of swaps that breaks hold
# is undone, last round first.
read_spef -corner slow $build/eco_after.spef
read_spef -corner fast $build/eco_after.spef
set swap_margin 5.0
set rounds {}

# Flops, latches and clock gates keep their flavour. They are known by the
# setup checks of their Liberty cells.
proc is_sequential {lib_cell} {
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] eq "setup"} { return 1 }
  }
  return 0
}

for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50 -slack_max $swap_margin]
  set swaps {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set master [get_property $cell ref_name]
      if {[is_sequential [get_lib_cells -of_objects $cell]] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      if {[get_lib_cells -quiet */${stem}SL] eq ""} continue
      replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
      lappend swaps [list [get_full_name $cell] $master]
    }
  }
  if {[llength $swaps] == 0} break
  lappend rounds $swaps
}
while {[worst_slack -min] < 0 && [llength $rounds] > 0} {
  foreach swap [lreverse [lindex $rounds end]] {
    lassign $swap name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  set rounds [lrange $rounds 0 end-1]
  puts "round [llength $rounds] of swaps undone for hold"
}
puts "cells moved to SLVT: [llength [concat {*}$rounds]] in [llength $rounds] rounds"
report_wns -digits 1
report_worst_slack -min -digits 1
if {[worst_slack -min] < 0} { error "hold fails after the threshold voltage swaps" }

# ----------------------------------------------------------------------------
# Views, extraction and timing
# ----------------------------------------------------------------------------
# Extraction writes the SPEF only; timing reads it back for each corner.
write_final_views
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $build/final_hold_paths.rpt
report_wns -digits 1 > $build/final.rpt
report_tns -digits 1 >> $build/final.rpt
report_worst_slack -min -digits 1 >> $build/final.rpt
report_design_area >> $build/final.rpt
