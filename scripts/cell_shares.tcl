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
# Taps, fillers, decaps and spares are not logic cells.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [is_spare $inst]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
lassign [hold_share] hold_count hold area

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold / $area}]
puts [format "cells             %d" $cells]
puts [format "slvt_share_pct    %.2f (limit 32)" $slvt_share]
puts [format "hold_share_pct    %.2f (limit 8)" $hold_share]
if {$slvt_share > 32.0 || $hold_share >= 8.0} {
  puts "FAIL a cell share is over its limit"
  exit 1
}
