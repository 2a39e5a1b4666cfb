# ============================================================================
# cts.tcl : group clock trees, SRAM clock taps, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/repair.odb

read_corners
source $platform/setRC.tcl
read_sdc $root/constraints/func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the trees
# ----------------------------------------------------------------------------
# Each SRAM is hung on its tree one level above the registers after the tree
# is built, which takes its clock pin about one buffer ahead of them.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" && ![regexp {^(clk|wclk|rclk)$} [[$term getMTerm] getName]]} { continue }
    set net [$term getNet]
    if {$net eq "NULL"} { continue }
    lappend sram_pins [list $inst [[$term getMTerm] getName] [$net getName]]
    $term disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunks run, not at the platform's
# default resistance.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# The automatic clusters (30 sinks within 50 um) gave leaf nets whose clock
# pins slewed up to 115 ps at typical against the 60 ps limit (run dce).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM clock pin loads 25 fF, so every SRAM gets a clock buffer of its own
# beside its pins. The buffer is fed two levels above the registers nearest to
# the SRAM, which takes its pins about one tree level ahead of them.
proc tree_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal] || ![$term isInputSignal]} { continue }
      set inst [$term getInst]
      if {![string match *BUF* [[$inst getMaster] getName]]} { continue }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [list $inst [$term getNet] [$out getNet]]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc drives_flops {net} {
  foreach term [$net getITerms] {
    if {[string match SDFH* [[[$term getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc driver_input {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { continue }
    set inst [$term getInst]
    if {![string match *BUF* [[$inst getMaster] getName]]} { return $net }
    return [[$inst findITerm A] getNet]
  }
  return $net
}

set dbu           [$block getDbUnitsPerMicron]
set tap_buffer    [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set taps          [open $build/sram_taps.rpt w]
set sram_clocks   [dict create]
foreach entry $sram_pins {
  lassign $entry inst pin root_name
  dict lappend sram_clocks [$inst getName] [list $inst $pin $root_name]
}
dict for {name pins} $sram_clocks {
  lassign [lindex $pins 0] inst pin root_name
  set tree_root [$block findNet $root_name]
  set box    [$inst getBBox]
  set best   ""
  set reach  -1
  foreach buffer [tree_buffers $tree_root] {
    lassign $buffer cell input output
    if {![drives_flops $output]} { continue }
    set place [$cell getBBox]
    set distance [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}]
    if {$reach < 0 || $distance < $reach} {
      set best  $input
      set reach $distance
    }
  }
  if {$best eq ""} { set tap $tree_root } else { set tap [driver_input $best] }

  set buffer [odb::dbInst_create $block $tap_buffer "${name}_clock_buffer"]
  set net    [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach pin_entry $pins {
    [$inst findITerm [lindex $pin_entry 1]] connect $net
  }
  # Pins are on the SRAM's west edge.
  set pin_box [[lindex [[[$inst findITerm $pin] getMTerm] getMPins] 0] getBBox]
  lassign [$inst getOrigin] x y
  $buffer setLocation [expr {$x - round(3.0 * $dbu)}] [expr {$y + [$pin_box yMin]}]
  $buffer setPlacementStatus PLACED
  puts $taps [format "%-40s %s" $name [$tap getName]]
}
close $taps

# ----------------------------------------------------------------------------
# Repair with propagated clocks
# ----------------------------------------------------------------------------
# The port delays are taken again against the built tree's mean arrival.
set clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_variation
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Hold is fixed with the kit's delay cells, which synthesis may not use.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $build/cts_hold_paths.rpt
report_tns -digits 1 > $build/cts.rpt
report_wns -digits 1 >> $build/cts.rpt
report_worst_slack -min -digits 1 >> $build/cts.rpt
report_design_area >> $build/cts.rpt
write_db $build/cts.odb
