# ============================================================================
# finish.tcl : final database, DEF, netlist and extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

# Hold in the BIST and shift modes is timed in child sessions of this script,
# because the port budgets of one mode refuse the reference pins of the other.
set script [file normalize [info script]]
set step   [expr {[info exists ::env(FINISH_STEP)] ? $::env(FINISH_STEP) : "all"}]
if {$step ni {all mbist shift}} { error "unknown finish step $step" }

read_db $build/eco.odb
read_corners
source $platform/setRC.tcl
set clock_tree_built 1
read_sdc $root/constraints/[expr {$step eq "all" ? "func" : $step}].sdc
set_propagated_clock [all_clocks]
set_variation
read_spef -corner slow $build/eco_after.spef
read_spef -corner fast $build/eco_after.spef

proc is_sequential {lib_cell} {
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] eq "setup"} { return 1 }
  }
  return 0
}

# Cells on the paths, collected before any is swapped, since a swap leaves
# the paths found before it unusable
proc path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} { dict set cells [get_full_name $cell] 1 }
    }
  }
  return [lmap name [dict keys $cells] { get_cells $name }]
}

# The SLVT twin of a cell that may move there, or nothing. Hold buffers and
# delay cells keep their flavour.
proc slvt_twin {cell} {
  set master [get_property $cell ref_name]
  if {[string match hold* [get_full_name $cell]] || [string match HB* $master]} return
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} return
  return [lindex [get_lib_cells -quiet */${stem}SL] 0]
}

proc restore {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# Gates pass the clock through, so a combinational arc tells them from flops.
proc is_clock_gate {lib_cell} {
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] eq "combinational"} { return 1 }
  }
  return 0
}

proc to_slvt {cell} {
  set twin [slvt_twin $cell]
  if {$twin ne ""} { replace_cell $cell $twin }
}

# A flop that went to SLVT and starts or ends a path below the hold floor
# goes back. Where no such flop is found, the gates go back if that helps,
# since a gate moves the clock of every register below it. The floor is
# 2 ps, or the slack before the swaps where that is lower. Returns the names
# restored.
proc restore_for_hold {sequential} {
  set restored {}
  while {[worst_slack -min] < $::hold_floor && [dict size $sequential] > 0} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $::hold_floor] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
        if {[dict exists $sequential [get_full_name $cell]]} { dict set found [get_full_name $cell] 1 }
      }
    }
    if {[dict size $found] == 0} {
      set gates [dict filter $sequential script {name master} { is_clock_gate [get_lib_cells -of_objects [get_cells $name]] }]
      set slack [worst_slack -min]
      dict for {name master} $gates { restore $name $master }
      if {[worst_slack -min] <= $slack} {
        dict for {name master} $gates { to_slvt [get_cells $name] }
        break
      }
      set found $gates
    }
    if {[dict size $found] == 0} break
    puts [format "hold %.1f ps, restored: %s" [worst_slack -min] [dict keys $found]]
    foreach name [dict keys $found] {
      restore $name [dict get $sequential $name]
      dict unset sequential $name
      lappend restored $name
    }
  }
  return $restored
}

# ----------------------------------------------------------------------------
# Hold of the other modes after the swaps
# ----------------------------------------------------------------------------
if {$step ne "all"} {
  source $build/finish_swaps.tcl
  set hold_floor [expr {min(2.0, [worst_slack -min])}]
  foreach name $swapped_cells { to_slvt [get_cells $name] }
  set swapped_hold [worst_slack -min]
  set restored [restore_for_hold $sequential_swaps]
  set file [open $build/finish_$step.tcl w]
  puts $file [list set mode_restored $restored]
  close $file
  puts [format "%s hold %.1f ps after the swaps, %.1f ps with %d flops and gates restored" \
    $step $swapped_hold [worst_slack -min] [llength $restored]]
  if {[worst_slack -min] < 0} { error "$step hold fails after the threshold voltage swaps" }
  exit
}

# ----------------------------------------------------------------------------
# Hold ahead of the swaps
# ----------------------------------------------------------------------------
# The eco stage repairs hold on estimated wires for the nets it changes, and
# can leave a path a few ps short. Gates of such paths go from LVT or SLVT to
# RVT, same outline and pins, where at least 20 ps of setup slack remains.
set slowed {}
for {set pass 0} {$pass < 3 && [worst_slack -min] < 0} {incr pass} {
  set count [llength $slowed]
  foreach cell [path_cells [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0.0]] {
    if {[is_sequential [get_lib_cells -of_objects $cell]]} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem] || [get_lib_cells -quiet */${stem}R] eq ""} continue
    set output [get_pins -of_objects $cell -filter "direction==output"]
    if {[llength $output] != 1 || [get_property $output slack_max] < 20.0} continue
    replace_cell $cell [lindex [get_lib_cells */${stem}R] 0]
    lappend slowed [list [get_full_name $cell] $master]
  }
  if {[llength $slowed] == $count} break
}
puts [format "hold ahead of the swaps: %d cells moved to RVT, hold %.1f ps" [llength $slowed] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Threshold voltage swaps
# ----------------------------------------------------------------------------
# The eco stage leaves setup to this stage (run rel4: -46.9 ps at SS). The
# cells of short paths move to SLVT, whose cells have the same outline and
# pins, so no wire changes and the eco stage's extraction still holds. A
# round of swaps that breaks hold is undone, last round first.
# Flops and clock gates on those paths go to SLVT too. On run rel3 the core
# reset register took 39 ps off its tree's paths, and the DMA skid gate's
# enable check gained 41 ps, where every gate of those paths was SLVT
# already. Each one that takes hold below the floor in any mode goes back.
set swap_margin 5.0
set hold_floor [expr {min(2.0, [worst_slack -min])}]
set rounds {}
set sequential [dict create]
for {set round 0} {$round < 10} {incr round} {
  set swaps {}
  foreach cell [path_cells [find_timing_paths -path_delay max -corner slow -group_path_count 50 -slack_max $swap_margin]] {
    set master [get_property $cell ref_name]
    if {[slvt_twin $cell] eq ""} continue
    to_slvt $cell
    lappend swaps [list [get_full_name $cell] $master]
    if {[is_sequential [get_lib_cells -of_objects $cell]]} { dict set sequential [get_full_name $cell] $master }
  }
  if {[llength $swaps] == 0} break
  lappend rounds $swaps
}

# Drivers of nets over the slew limit
report_check_types -max_slew -violators > $build/finish_slew.rpt
set file [open $build/finish_slew.rpt]
set swaps {}
set violators 0
foreach line [split [read $file] "\n"] {
  if {![string match "*(VIOLATED)" $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
    error "finish_slew.rpt: line not understood: $line"
  }
  incr violators
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[is_sequential [get_lib_cells -of_objects $cell]] || [slvt_twin $cell] eq ""} continue
    to_slvt $cell
    lappend swaps [list [get_full_name $cell] $master]
  }
}
close $file
puts "slew limit: $violators pins over, [llength $swaps] drivers moved to SLVT"
if {[llength $swaps] > 0} { lappend rounds $swaps }
set restored [restore_for_hold $sequential]
foreach name $restored { dict unset sequential $name }
while {[worst_slack -min] < 0 && [llength $rounds] > 0} {
  foreach swap [lreverse [lindex $rounds end]] {
    lassign $swap name master
    restore $name $master
    dict unset sequential $name
  }
  set rounds [lrange $rounds 0 end-1]
  puts "round [llength $rounds] of swaps undone for hold"
}
if {[worst_slack -min] < 0} { error "hold fails after the threshold voltage swaps" }

if {[dict size $sequential] > 0} {
  set file [open $build/finish_swaps.tcl w]
  set swapped_cells {}
  foreach swap [concat {*}$rounds] {
    set name [lindex $swap 0]
    if {[string match *_SL [get_property [get_cells $name] ref_name]]} { lappend swapped_cells $name }
  }
  puts $file [list set swapped_cells $swapped_cells]
  puts $file [list set sequential_swaps $sequential]
  close $file
  foreach mode {mbist shift} {
    set ::env(FINISH_STEP) $mode
    exec openroad -exit -no_init -threads [ord::thread_count] -log $build/finish_$mode.log $script >@ stdout 2>@ stderr
    source $build/finish_$mode.tcl
    foreach name $mode_restored {
      if {![dict exists $sequential $name]} continue
      restore $name [dict get $sequential $name]
      dict unset sequential $name
      lappend restored $name
    }
  }
  unset ::env(FINISH_STEP)
}
set swapped 0
foreach swap [concat {*}$rounds] {
  if {[string match *_SL [get_property [get_cells [lindex $swap 0]] ref_name]]} { incr swapped }
}
puts "cells moved to SLVT: $swapped in [llength $rounds] rounds, flops and clock gates among them: [dict size $sequential], flops and gates restored for hold: [llength $restored]"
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
