# ============================================================================
# bad_hold_share.tcl : copy with delay cells over 9% of the cell area
# ============================================================================

source [file join [file dirname [info script]] .. .. flow config.tcl]
read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set total 0
set delay 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[$cell getWidth] * [$cell getHeight]}]
  incr total $area
  if {[string match HB* [$cell getName]]} { incr delay $area }
}

# Unconnected cells at the core origin
set area  [expr {[$master getWidth] * [$master getHeight]}]
set count 0
while {$delay < 0.09 * $total} {
  set inst [odb::dbInst_create $block $master "bad_delay_$count"]
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
  incr delay $area
  incr total $area
  incr count
}
puts "delay cells added: $count"
write_db $::env(BAD_ODB)
