# ============================================================================
# shift_ir.tcl : static IR drop of one scan shift edge
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

set odb_file     $::env(CHECK_ODB)
set chains_file  $::env(CHAINS)
set sources_file $::env(SOURCES)
set report_file  $::env(REPORT)

# Slow corner supply, group slot and limit per rail
set supply       0.63
set slot         2.5e-9
set limit_pct    3.0

set report_lines {}
file delete -force $report_file

proc note {format args} {
  lappend ::report_lines [format $format {*}$args]
}

proc write_report {} {
  set stream [open $::report_file w]
  puts $stream [join $::report_lines \n]
  close $stream
}

# A check that cannot run must not pass, so every stop writes the reason and exits 1.
proc fail {reason} {
  note "result      FAIL (%s)" $reason
  write_report
  puts "shift_ir: $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_db $odb_file
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl

# setRC.tcl stops at M7 and PSM rejects a grid layer without resistance (PSM-0021).
# Both values are the kit's extraction rules rounded to two digits.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Bump feeds
# ----------------------------------------------------------------------------
set sources [dict create VDD {} VSS {}]
set stream [open $sources_file r]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} continue
  foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $points] {
    dict lappend sources $net [list $layer $x $y]
  }
}
close $stream

# PSM moves a source that misses the grid to the nearest node without a message, so every point must sit
# on an M9 strap of its own net.
foreach net {VDD VSS} {
  set points [dict get $sources $net]
  if {[llength $points] == 0} { fail "no $net sources in $sources_file" }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} { lappend straps $wire }
    }
  }
  foreach point $points {
    lassign $point layer x y
    if {$layer ne "M9"} { fail "$net source at $x $y is on $layer, not on M9" }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    if {$px < [$die xMin] || $px > [$die xMax] || $py < [$die yMin] || $py > [$die yMax]} {
      fail "$net source at $x $y is off the die"
    }
    set found 0
    foreach wire $straps {
      if {$px >= [$wire xMin] && $px <= [$wire xMax] && $py >= [$wire yMin] && $py <= [$wire yMax]} {
        set found 1
        break
      }
    }
    if {!$found} { fail "$net source at $x $y is not on a $net M9 strap" }
  }
  note "sources     %s %d points" $net [llength $points]
}

# ----------------------------------------------------------------------------
# Largest scan group
# ----------------------------------------------------------------------------
set group_cells [dict create]
set stream [open $chains_file r]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\d+)\s+(\S+)\s*$} $line -> chain name]} { fail "unreadable chain line: $line" }
  dict lappend group_cells [expr {$chain / 4}] $name
}
close $stream
if {[dict size $group_cells] == 0} { fail "no scan cells in $chains_file" }

set group -1
set flops {}
foreach index [lsort -integer [dict keys $group_cells]] {
  if {[llength [dict get $group_cells $index]] > [llength $flops]} {
    set group $index
    set flops [dict get $group_cells $index]
  }
}

# Every other cell in chain order toggles, which spreads the toggling half over the group's area.
set toggling {}
set toggling_pins {}
set clock_nets_of_flops [dict create]
set position 0
foreach name $flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "scan cell $name is not in the database" }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { fail "scan cell $name has no clock net" }
  dict set clock_nets_of_flops [$clock_pin getNet] 1
  if {$position % 2 == 0} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} { fail "scan cell $name is not in the timing netlist" }
    lappend toggling $name $cell
    lappend toggling_pins {*}[get_pins -of_objects $cell -filter "direction==output"]
  }
  incr position
}
if {[llength $toggling_pins] == 0} { fail "toggling scan cells of group $group have no outputs" }

# ----------------------------------------------------------------------------
# Shift mode, one slot per clock period
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set_case_analysis 1 [get_ports {test_mode scan_en rst_n presetn}]
set_case_analysis 0 [get_ports {clk pclk}]
create_clock -name shift_slot -period [expr {$slot / [sta::time_ui_sta 1.0]}] [get_ports scan_clk$group]

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets $net 1 }
foreach net [dict keys $clock_nets_of_flops] {
  if {![dict exists $clock_nets $net]} { fail "clock net [$net getName] of group $group is not reached from scan_clk$group" }
}

set clock_drivers {}
foreach net [dict keys $clock_nets] {
  lappend clock_drivers {*}[get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==output"]
}
if {[llength $clock_drivers] == 0} { fail "scan_clk$group drives no clock cells" }

# ----------------------------------------------------------------------------
# Activity and instance power
# ----------------------------------------------------------------------------
# Counted: group clock nets rising and falling, every sink's clock pin, one edge per toggling output, all leakage.
# Every output pin gets an explicit activity. OpenSTA's propagated estimate through the clock muxes is wrong,
# and a toggling output would otherwise spread into its fanout.
set_power_activity -input -activity 0
set_power_activity -pins [get_pins -of_objects [get_cells *] -filter "direction==output"] -activity 0
set_power_activity -pins $clock_drivers -activity 2
set_power_activity -pins $toggling_pins -activity 1

# OpenSTA books a single edge as half of C V squared, so the switching part of each toggling flop is
# doubled here to charge the whole load from one rail.
set scene       [sta::cmd_scene]
set design      [sta::design_power $scene]
set internal    [lindex $design 0]
set switching   [lindex $design 1]
set leakage     [lindex $design 2]
set extra       0.0
foreach {name cell} $toggling {
  lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage cell_total
  set_pdnsim_inst_power -inst $name -power [expr {$cell_total + $cell_switching}]
  set extra [expr {$extra + $cell_switching}]
}
set dynamic [expr {$internal + $switching + $extra}]
set total   [expr {$dynamic + $leakage}]
if {!($dynamic > 0.0)} { fail "no switching current found for group $group" }

note "group       %d (scan_clk%d, %d scan cells)" $group $group [llength $flops]
note "toggling    %d scan cells" [expr {[llength $toggling] / 2}]
note "clock tree  %d nets, %d driving cells" [dict size $clock_nets] [llength $clock_drivers]
note "supply      %.2f V" $supply
note "slot        %.2f ns" [expr {$slot * 1e9}]
note "charge      %.2f pC per edge (%.2f pJ)" [expr {$dynamic * $slot / $supply * 1e12}] [expr {$dynamic * $slot * 1e12}]
note "power       %.3f mW dynamic, %.3f mW leakage" [expr {$dynamic * 1e3}] [expr {$leakage * 1e3}]
note "current     %.3f mA" [expr {$total / $supply * 1e3}]

# ----------------------------------------------------------------------------
# Static drop per rail
# ----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

note ""
note "rail  drop_mV  drop_pct  limit_pct"
set worst_pct 0.0
set worst_net {}
foreach net {VDD VSS} level [list $supply 0.0] {
  set base         [file rootname $report_file]_$net
  set voltage_file $base.csv
  # Each feed covers a strap-wide square around its point.
  set stream [open $base.vsrc w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    puts $stream [format "%s,%s,%s,%s" $x $y $strap_width $level]
  }
  close $stream

  file delete -force $voltage_file
  if {[catch {analyze_power_grid -net $net -vsrc $base.vsrc -voltage_file $voltage_file} message]} {
    fail "analyze_power_grid on $net: $message"
  }

  # Worst node is the lowest VDD or highest VSS terminal voltage.
  set worst  {}
  set stream [open $voltage_file r]
  gets $stream
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} continue
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
  }
  close $stream
  if {$worst eq ""} { fail "no node voltages for $net" }
  if {!($worst > 0.0)} { fail "$net shows no drop at all" }

  set pct [expr {100.0 * $worst / $supply}]
  note "%-4s  %7.2f  %8.2f  %9.1f" $net [expr {$worst * 1e3}] $pct $limit_pct
  if {$pct > $worst_pct} {
    set worst_pct $pct
    set worst_net $net
  }
}

note ""
if {$worst_pct >= $limit_pct} { fail [format "%s drop %.2f%% is at or over %.1f%%" $worst_net $worst_pct $limit_pct] }
note "result      PASS"
write_report
