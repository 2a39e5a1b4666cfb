# ============================================================================
# cell_shares.tcl : SLVT share of cells and hold-buffer share of area
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# Taps, fillers and decaps are not logic cells. Hold repair names its cells
# hold*, so the SRAM input delay cells count too.
set cells 0
set slvt  0
set area  0.0
set hold  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set size [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set area [expr {$area + $size}]
  if {[string match hold* [$inst getName]]} { set hold [expr {$hold + $size}] }
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold / $area}]
puts [format "cells             %d" $cells]
puts [format "slvt_share_pct    %.2f (limit 32)" $slvt_share]
puts [format "hold_share_pct    %.2f (limit 8)" $hold_share]
if {$slvt_share > 32.0 || $hold_share >= 8.0} {
  puts "FAIL a cell share is over its limit"
  exit 1
}
