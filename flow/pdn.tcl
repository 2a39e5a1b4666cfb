# ============================================================================
# pdn.tcl : rails, straps and mesh up to the bump layer
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/floorplan.odb
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }

# The platform gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps under the routing
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Lowest mesh layer
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0

# Bump layers. A pad spans more than one strap pitch, so every pad covers straps of both nets in a checkerboard.
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays break V6 and V8 spacing, so both cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars, joined by the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram7_128x64} -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_power_grid -net VDD -error_file $build/pdn_vdd.rpt
check_power_grid -net VSS -error_file $build/pdn_vss.rpt

# Bump feeds: the M9 points under each pad, tiling every strap of the bump's
# net that the pad overlaps along the pad's height. One point per strap at the
# bump centre crowded each feed's current into a 1.6 um square, and off the M8
# crossings of VSS it read 11 mV before any cell (run dce2).
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set sources {VDD {} VSS {}}
foreach {net x y} [bump_centres $die_width $die_height] {
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set left   [expr {[$wire xMin] / double($dbu)}]
      set right  [expr {[$wire xMax] / double($dbu)}]
      set bottom [expr {[$wire yMin] / double($dbu)}]
      set top    [expr {[$wire yMax] / double($dbu)}]
      if {$right <= $x - $pad_size / 2 || $left >= $x + $pad_size / 2 || $y < $bottom || $y > $top} continue
      set width [expr {$right - $left}]
      set steps [expr {int(round($pad_size / $width))}]
      for {set step 0} {$step < $steps} {incr step} {
        set point [expr {$y - $pad_size / 2 + ($step + 0.5) * $width}]
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point]
      }
      incr found
    }
  }
  if {!$found} { error [format "no %s strap under the bump at %.3f %.3f" $net $x $y] }
}
set report [open $build/power_sources.toml w]
foreach net {VDD VSS} {
  puts $report "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $report

set report [open $build/pdn.rpt w]
foreach net {VDD VSS} {
  set wires 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] { incr wires [llength [$swire getWires]] }
  puts $report [format "%-4s special_shapes %d" $net $wires]
}
close $report
write_db $build/pdn.odb
