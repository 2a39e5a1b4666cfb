# ============================================================================
# bad_hold_share.tcl : copy with delay cells over 9% of the cell area
# ============================================================================

source [file join [file dirname [info script]] .. .. flow config.tcl]
read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

lassign [hold_share] count delay total
set dbu [$block getDbUnitsPerMicron]

# Unconnected cells at the core origin
set area  [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
set count 0
while {$delay < 0.09 * $total} {
  set inst [odb::dbInst_create $block $master "bad_delay_$count"]
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
  set delay [expr {$delay + $area}]
  set total [expr {$total + $area}]
  incr count
}
puts "delay cells added: $count"
write_db $::env(BAD_ODB)
