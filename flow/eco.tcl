# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed block
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/route.odb
read_corners
source $platform/setRC.tcl
set clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_variation
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef -corner slow $::build/$name.spef
  read_spef -corner fast $::build/$name.spef
}

proc report_stage {file} {
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
}

extract_and_read eco_before
set report $build/eco.rpt
file delete $report
report_stage $report

# ----------------------------------------------------------------------------
# Connections before the repair
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] { lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }
  foreach port [$net getBTerms] { lappend pins [$port getName] }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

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
remove_fillers
global_route -start_incremental

buffer_shift_clock_ports
repair_design_with_test_pins
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $dont_use
detailed_placement

# Each threshold flavour has its own implant, so each gets its own filler.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# The router keeps every wire it finds, so each net whose pins changed, or
# whose cells moved or were resized, loses its wire and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Route and checkpoint
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/eco.odb

extract_and_read eco_after
report_stage $report
