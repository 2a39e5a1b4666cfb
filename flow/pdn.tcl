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

# Bump layers, one VDD and one VSS strap per 50 um bump pitch
set strap_pitch [expr {$bump_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.0 -pitch $bump_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$strap_pitch - 1.6}] -pitch $bump_pitch -offset 2.0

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

set report [open $build/pdn.rpt w]
foreach net {VDD VSS} {
  set wires 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] { incr wires [llength [$swire getWires]] }
  puts $report [format "%-4s special_shapes %d" $net $wires]
}
close $report
write_db $build/pdn.odb
