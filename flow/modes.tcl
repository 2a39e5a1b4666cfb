# ============================================================================
# modes.tcl : constraint checks of one mode on the placed design
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

read_db $build/place.odb
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
read_sdc $root/constraints/$mode.sdc

# An unconstrained endpoint, an unclocked register, a port without delay or a loop fails the mode.
check_setup -verbose > $build/check_setup_$mode.rpt

# ----------------------------------------------------------------------------
# Clock gates held open in shift
# ----------------------------------------------------------------------------
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1 by case analysis, so in shift the outputs of the egress registers look
# unconstrained here although the sign-off timer times them. Only endpoints
# driven by a flop behind a clock gate, through buffers or an inverter, are
# accepted, and counted.
proc gated_driver {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set clock [[$driver findITerm CLK] getNet]
      foreach term [$clock getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} { return 1 }
      }
      return 0
    }
    if {![regexp {^(BUF|INV)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set block    [ord::get_db_block]
set accepted 0
set problems {}
set report   [open $build/check_setup_$mode.rpt r]
set lines    [split [read $report] "\n"]
close $report
foreach line $lines {
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
  set name [string trim $line]
  set port [$block findBTerm $name]
  if {$mode eq "shift" && $port ne "NULL" && [$port getNet] ne "NULL" && [gated_driver [$port getNet]]} {
    incr accepted
    continue
  }
  lappend problems $line
}
puts "endpoints behind clock gates accepted in $mode: $accepted"
if {[llength $problems] > 0} {
  puts [join [lrange $problems 0 20] "\n"]
  error "check_setup found problems in $mode, see $build/check_setup_$mode.rpt"
}
