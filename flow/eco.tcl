# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed block
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

# Each mode's constraints are read in a session of their own, because the
# port budgets of one mode refuse the reference pins of the other. Run
# without ECO_STEP, this script runs its steps as child sessions of itself.
set script [file normalize [info script]]
set step   [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set modes  {func shift}
if {$step ni {all extract shift func unwire route after}} { error "unknown eco step $step" }

proc open_design {odb} {
  read_db $odb
  read_corners
  source $::platform/setRC.tcl
}

# The estimates set the source for nets that the repair changes, which
# timing then takes from placement while the SPEF gives all others.
proc time_mode {spef mode} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  read_sdc $::root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set_variation
  set_dont_use $::dont_use
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# One line per corner and check: mode, stage, corner, check, WNS and TNS in ps.
proc report_figures {mode stage} {
  set file [open $::build/eco_${mode}_$stage.txt w]
  foreach {corner kit} {slow SS fast FF} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set wns [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts $file [format "%-5s %-6s %-2s %-5s %8.1f %9.1f" $mode $stage $kit $check $wns $tns]
    }
  }
  close $file
  report_check_types -max_slew -max_capacitance -violators > $::build/eco_${mode}_${stage}_drv.txt
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] { lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }
  foreach port [$net getBTerms] { lappend pins [$port getName] }
  return [lsort $pins]
}

proc snapshot {} {
  set pins  [dict create]
  set cells [dict create]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins [$net getName] [net_pins $net] }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [list $pins $cells]
}

# A threshold swap keeps the outline and pins, so its wires stay.
proc same_footprint {was now} {
  lassign $was place orient master
  lassign $now now_place now_orient now_master
  if {$place ne $now_place || $orient ne $now_orient} { return 0 }
  return [expr {[regsub {_ASAP7_75t_(L|R|SL)$} $master ""] eq [regsub {_ASAP7_75t_(L|R|SL)$} $now_master ""]}]
}

# Nets whose pins changed or whose cells are new, moved or resized, and those cells
proc changes {before} {
  lassign $before pins cells
  set block [ord::get_db_block]
  set nets  [dict create]
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    set now  [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    if {[dict exists $cells $name] && [same_footprint [dict get $cells $name] $now]} continue
    lappend moved $name
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} { dict set nets $name 1 }
  }
  return [list [dict keys $nets] $moved]
}

proc guide_boxes {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
if {$step eq "all"} {
  set started [clock seconds]
  proc run_step {child} {
    puts "eco step $child"
    set ::env(ECO_STEP) $child
    exec openroad -exit -no_init -threads [ord::thread_count] -log $::build/eco_$child.log $::script >@ stdout 2>@ stderr
  }
  foreach child {extract shift func} { run_step $child }

  # The router can stop on a pin without access points whose net the repair
  # did not touch, where the net's old wire ends on a routing window's edge
  # across the pin (run rel2's database, runs/eco_rel2.rst). That net loses
  # its wire and the route is started again, up to three times.
  set unwired {}
  for {set attempt 1} {[catch {run_step route} message]} {incr attempt} {
    set file [open $build/eco_route.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {[llength $pins] == 0 || $attempt > 3} { error "eco route step failed: $message" }
    # The log names the pin as odb does, with the brackets of bus bits escaped.
    set pin [lindex $pins 1]
    lappend unwired $pin
    set ::env(ECO_UNWIRE) $pin
    run_step unwire
    unset ::env(ECO_UNWIRE)
  }
  run_step after
  unset ::env(ECO_STEP)

  # Report
  proc lines {name} {
    set file  [open $::build/$name]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
  }
  set report [open $build/eco.rpt w]
  puts $report "Generated by flow/eco.tcl from $build/route.odb in [expr {([clock seconds] - $started + 30) / 60}] minutes.\n"
  puts $report "Worst and total negative slack in ps on extracted parasitics, before and after the repair\n"
  puts $report [format "%-18s %19s %19s" "" before after]
  puts $report [format "%-5s %-6s %-5s %9s %9s %9s %9s" mode corner check WNS TNS WNS TNS]
  foreach mode $modes {
    foreach old [lines eco_${mode}_before.txt] new [lines eco_${mode}_after.txt] {
      lassign $old mode stage corner check wns tns
      puts $report [format "%-5s %-6s %-5s %9s %9s %9s %9s" $mode $corner $check $wns $tns [lindex $new 4] [lindex $new 5]]
    }
  }
  puts $report ""
  puts $report [join [lines eco_summary.txt] "\n"]
  puts $report [format "%-36s %s" "pins without access, nets unwired" [expr {$unwired eq "" ? "none" : [join $unwired ", "]}]]
  foreach mode $modes {
    foreach stage {before after} {
      set violators [join [lines eco_${mode}_${stage}_drv.txt] "\n"]
      puts $report "\nSlew and capacitance violators, $mode, $stage"
      puts $report [expr {$violators eq "" ? "none" : $violators}]
    }
  }
  close $report
}

# The routed database is extracted here and nowhere that routes later:
# extraction orders every wire of the block and drops the router's patches
# (135,053 on run dce2), and a router reading those wires back found 2.8
# million violations in its first pass.
if {$step eq "extract"} {
  open_design $build/route.odb
  extract $build/eco_before.spef
  time_mode $build/eco_before.spef func
  report_figures func before
}

# Shift repair on the routed database
if {$step eq "shift"} {
  open_design $build/route.odb
  time_mode $build/eco_before.spef shift
  report_figures shift before
  set before [snapshot]

  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $route_hold_margin
  set_dont_use $dont_use

  lassign [changes $before] nets cells
  set file [open $build/eco_shift_changes.tcl w]
  puts $file [list set shift_nets $nets]
  puts $file [list set shift_cells $cells]
  close $file
  puts "shift nets changed: [llength $nets], cells: [llength $cells]"
  write_db $build/eco_shift.odb
}

# Functional repair, placement and routing
if {$step eq "func"} {
  open_design $build/eco_shift.odb
  time_mode $build/eco_before.spef func
  source $build/eco_shift_changes.tcl

  # The shift step's nets are no longer those the SPEF describes.
  foreach name $shift_nets {
    set net [get_nets -quiet $name]
    if {$net ne ""} { est::estimate_parasitic_net $net }
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.15
  set before [snapshot]

  # ----------------------------------------------------------------------------
  # Group roots
  # ----------------------------------------------------------------------------
  # The tree stage balances the four group means on estimated clock wires, and
  # the routed wires moved them apart again (7.6 ps at the tree stage, 37.2 ps
  # extracted on run dce5). An early group gets clock buffers ahead of its
  # mux's functional input, one at a time, while its mean at SS is more than
  # half a buffer (about 15 ps) before the latest group's. The shift clocks
  # enter the muxes on other inputs and keep their trees as they were.
  source [file join [file dirname $script] scan_groups.tcl]

  proc group_means {} {
    set times [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
      set pin [get_pins [$inst getName]/CLK]
      if {[get_property [lindex [get_property $pin clocks] 0] name] ne "clk"} continue
      dict lappend times [clock_group $inst] [get_property $pin arrival_max_rise]
    }
    set means [dict create]
    dict for {group values} $times {
      if {[llength $values] == 0} { error "no clk registers in group $group" }
      dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
  }

  # Functional input of a group mux: the one input that clk reaches in func
  proc mux_clock_input {group} {
    set found {}
    foreach term [[[ord::get_db_block] findInst u_clock_mux_$group.u_cell] getITerms] {
      if {![$term isInputSignal]} continue
      set arrival [get_property [get_pins u_clock_mux_$group.u_cell/[[$term getMTerm] getName]] arrival_max_rise]
      if {$arrival ne "" && $arrival ne "-INF"} { lappend found $term }
    }
    if {[llength $found] != 1} { error "group $group mux has [llength $found] inputs timed from clk" }
    return [lindex $found 0]
  }

  set means  [group_means]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "group means before trim: %s" [lmap value [dict values $means] { format %.1f $value }]]
  foreach group {0 1 2 3} {
    for {set count 0} {$target - [dict get $means $group] > 15.0 && $count < 6} {incr count} {
      set term [mux_clock_input $group]
      set pin  [get_pins u_clock_mux_$group.u_cell/[[$term getMTerm] getName]]
      lassign [[$term getInst] getLocation] x y
      set name "clock_group_${group}_trim_$count"
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name $name \
        -location [list [expr {($x - ($count + 1) * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]]
      set buffer [get_cells $name*]
      foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] { est::estimate_parasitic_net $net }
      set means [group_means]
      puts [format "group %d trim buffer %d: mean %.1f ps against %.1f ps" $group $count [dict get $means $group] $target]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts [format "group means after trim: %s, spread %.1f ps" [lmap value [dict values $means] { format %.1f $value }] $spread]

  # The port budgets count from the clk mean, which the trim moved.
  read_sdc $::root/constraints/func.sdc
  set_propagated_clock [all_clocks]
  set_variation

  # ----------------------------------------------------------------------------
  # SRAM clock drivers
  # ----------------------------------------------------------------------------
  # Each SRAM clock pin loads its tree net with 25 fF. Two SRAMs on one net of
  # the tree slowed its buffer by 0.2 ns and broke hold into the SRAM collars,
  # so each SRAM gets its own clock buffer beside its pins, fed from the same net.
  set sram_buffer BUFx12f_ASAP7_75t_R
  set buffer_master [[ord::get_db] findMaster $sram_buffer]
  set driven {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set clock_terms {}
    foreach term [$inst getITerms] {
      if {[regexp {^(clk|wclk|rclk)$} [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
        lappend clock_terms $term
      }
    }
    if {[llength $clock_terms] == 0} { continue }
    set tap [[lindex $clock_terms 0] getNet]

    # An SRAM that already has a net of its own is left as it is.
    set others 0
    foreach term [$tap getITerms] {
      if {[$term getInst] ne $inst && [$term isInputSignal]} { incr others }
    }
    if {$others == 0} { continue }

    set name   "[$inst getName]_clock_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net    [odb::dbNet_create $block "[$inst getName]_clock"]
    $net setSigType CLOCK
    foreach term $clock_terms {
      $term disconnect
      $term connect $net
    }
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net

    # Beside the first clock pin, on the side of the cells
    set pin_box [[lindex [[[lindex $clock_terms 0] getMTerm] getMPins] 0] getBBox]
    set origin  [$inst getOrigin]
    set x [expr {[lindex $origin 0] - round(3.0 * $dbu)}]
    set y [expr {[lindex $origin 1] + [$pin_box yMin]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend driven [$inst getName]
  }
  puts "SRAM clock buffers added: [llength $driven]"

  # ----------------------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------------------
  buffer_shift_clock_ports
  repair_design_with_test_pins

  # Setup is left to the finish stage's threshold swaps, which keep every
  # wire. A net that a setup repair here touches loses its wire, and the
  # global router routes it again among the wires that stay, which took long
  # nets down to M2 and M3: on trial eco1 (run rel3's route) one load of the
  # 39-pin core reset net ahead of wire4091 was sized up, and the net's wire
  # delay went from 53 to 119 ps, over the slew limit.

  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $route_hold_margin
  set_dont_use $dont_use
  report_wns -digits 1
  report_worst_slack -min -digits 1

  lassign [hold_share] hold_count hold_area cell_area
  set hold_percent [expr {100.0 * $hold_area / $cell_area}]
  if {$hold_percent >= 8.0} {
    error [format "hold buffers take %.2f%% of the cell area, at or over 8%%" $hold_percent]
  }

  # ----------------------------------------------------------------------------
  # Placement
  # ----------------------------------------------------------------------------
  # Left free, the legaliser shifted unchanged cells by 2,500 um in all on the
  # database of run dce2, and each of their nets had to be routed again. Only
  # new and resized cells may move, so the others are locked while it runs.
  remove_fillers
  lassign [changes $before] nets cells
  set free [dict create]
  foreach name [concat $cells $shift_cells] { dict set free $name 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  place_fillers

  # ----------------------------------------------------------------------------
  # Wires and guides of changed nets
  # ----------------------------------------------------------------------------
  # The router keeps every wire it finds, so each changed net loses its wire.
  # The global router then routes only the nets without wires, against the
  # demand of the wires that stay, and leaves all other guides as they were.
  # Its incremental mode was no use here: it routed none of the nets that had
  # lost their wires without a pin moving, and it stops the repair on
  # estimated parasitics (EST-0104).
  set guides [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set guides [$net getName] [guide_boxes $net] }
  }
  lassign [changes $before] nets cells
  set touched [lsort -unique [concat $nets $shift_nets]]
  set rerouted 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  puts "nets routed again: $rerouted"
  # Layer assignment is resistance-aware, as in the global route stage. It does
  # not keep a changed net high: on trial eco1 the changed nets still had twice
  # their former wire on M2 (2,256 um against 1,150 um).
  global_route -congestion_iterations 30 -resistance_aware -congestion_report_file $build/congestion_eco.rpt

  set moved_guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $guides $name] && [dict get $guides $name] ne [guide_boxes $net]} { incr moved_guides }
  }
  puts "unchanged nets with new guides: $moved_guides"

  set file [open $build/eco_counts.tcl w]
  puts $file [list set changed_nets $rerouted]
  puts $file [list set changed_cells [llength [lsort -unique [concat $cells $shift_cells]]]]
  puts $file [list set moved_guides $moved_guides]
  puts $file [list set hold_count $hold_count]
  puts $file [list set hold_percent $hold_percent]
  close $file
  write_db $build/eco_placed.odb
}

# The net of a pin without access points loses its wire.
if {$step eq "unwire"} {
  open_design $build/eco_placed.odb
  set pin  $::env(ECO_UNWIRE)
  set term [[ord::get_db_block] findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getWire] eq "NULL"} {
    error "pin $pin has no routed net to unwire"
  }
  puts "wire removed from [[$term getNet] getName], the net of $pin"
  odb::dbWire_destroy [[$term getNet] getWire]
  write_db $build/eco_placed.odb
}

# Detailed route of the changed nets
if {$step eq "route"} {
  open_design $build/eco_placed.odb
  source $build/eco_counts.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7

  # ----------------------------------------------------------------------------
  # Route and checkpoint
  # ----------------------------------------------------------------------------
  # The func step left the changed nets without wires and every other wire in
  # place. The router's first pass routes the nets without wires and keeps the
  # others, and its later passes work in windows around the violations, where
  # they may route a neighbour's wire again. Each wire is compared before and
  # after by its entry count and length, which counts the nets that the router
  # routed again beside the changed ones. On trial inc3 (run rel5's database)
  # the route ended with no violation after six passes in 12.9 min, where
  # routing every net again had taken 35.6 min, and routed 37 other nets again
  # by this count; a compare that also took each wire's path length found 40,
  # so the count is a lower bound.
  proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
      set wire [$net getWire]
      dict set signatures [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire count] [$wire length]"}]
    }
    return $signatures
  }
  set before [wire_signatures]
  set unrouted [llength [lsearch -all [dict values $before] none]]
  puts "nets without wires before the route: $unrouted"
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  write_db $build/eco.odb

  set after [wire_signatures]
  set neighbours 0
  dict for {name signature} $before {
    if {$signature ne "none" && [dict exists $after $name] && [dict get $after $name] ne $signature} { incr neighbours }
  }
  set open [llength [lsearch -all [dict values $after] none]]
  set file [open $build/eco_summary.txt w]
  puts $file [format "%-36s %d" "nets changed by the repair" $changed_nets]
  puts $file [format "%-36s %d" "nets without wires at the route" $unrouted]
  puts $file [format "%-36s %d" "other nets routed again" $neighbours]
  puts $file [format "%-36s %d" "cells new, moved or resized" $changed_cells]
  puts $file [format "%-36s %d" "router violations" $violations]
  puts $file [format "%-36s %d" "nets left without wires" $open]
  puts $file [format "%-36s %d" "unchanged nets with new guides" $moved_guides]
  puts $file [format "%-36s %d, %.2f%% of cell area" "hold buffers and delay cells" $hold_count $hold_percent]
  close $file
  if {$violations > 0 || $open > 0} { error "eco routing left $violations violations and $open nets without wires" }

  extract $build/eco_after.spef
  time_mode $build/eco_after.spef func
  report_figures func after
}

# Shift figures on the routed result
if {$step eq "after"} {
  open_design $build/eco.odb
  time_mode $build/eco_after.spef shift
  report_figures shift after
}
