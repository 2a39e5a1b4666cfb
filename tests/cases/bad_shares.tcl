# ============================================================================
# bad_shares.tcl : copy with two in five cells moved to SLVT
# ============================================================================

source [file join [file dirname [info script]] .. .. flow config.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [is_spare $inst]} continue
  incr count
  if {$count % 5 >= 2} continue
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  if {$master ne "NULL"} { $inst swapMaster $master }
}
write_db $::env(BAD_ODB)
