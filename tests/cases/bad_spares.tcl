# ============================================================================
# bad_spares.tcl : copy with spare groups removed, broken or used
# ============================================================================

source [file join [file dirname [info script]] .. .. flow config.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set case  $::env(CASE)

# Spares and their tie nets are dont_touch, which odb enforces on every edit,
# so the flags are lifted for the change and restored after it.
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no spare $name in $::env(CHECK_ODB)" }
  return $inst
}

proc release {inst} {
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 0 }
  }
}

proc protect {inst net} {
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}

set tie_net [$block findNet [spare_tie_net spare_middle_1]]
switch $case {
  region {
    # Every group of egress_ntx removed
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match spare_egress_ntx_* [$inst getName]]} continue
      release $inst
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net [$block getNets] {
      if {[string match [spare_tie_net spare_egress_ntx_*] [$net getName]]} { odb::dbNet_destroy $net }
    }
    if {$removed == 0} { error "no egress_ntx spares in $::env(CHECK_ODB)" }
    puts "removed $removed spares of egress_ntx"
  }
  incomplete {
    # XOR of one group deleted
    set inst [spare spare_middle_1_xor]
    release $inst
    odb::dbInst_destroy $inst
    $tie_net setDoNotTouch 1
  }
  moved {
    # One spare three sites to the right
    set inst [spare spare_middle_1_nand0]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 3 * $site}] $y
    $inst setPlacementStatus FIRM
  }
  used {
    # Input A of one spare moved onto a logic net
    set inst  [spare spare_middle_1_nand0]
    set logic ""
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![string match spare_* [$net getName]]
          && [llength [$net getITerms]] > 1} {
        set logic $net
        break
      }
    }
    if {$logic eq ""} { error "no logic net in $::env(CHECK_ODB)" }
    release $inst
    set term [$inst findITerm A]
    $term disconnect
    $term connect $logic
    protect $inst $tie_net
    puts "connected spare_middle_1_nand0/A to [$logic getName]"
  }
  default { error "CASE is $case, not region, incomplete, moved or used" }
}

write_db $::env(BAD_ODB)
