# ============================================================================
# scan_swap.tcl : replace DFFHQN flops by SDFH scan flops
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/pdn.odb
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# scan_replace fails on ASAP7, so each flop is rebuilt by hand under its own name.
# SI takes the flop's own D net until the chains are stitched, so the flop keeps its function in every mode.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master -> flavour]} {
    if {[string match DFF* $master]} { incr kept }
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "no SDFHx1 in flavour $flavour" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set term [$inst findITerm $pin]
    dict set nets $pin [$term getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  set data [dict get $nets D]
  if {$data ne "NULL"} { [$scan findITerm SI] connect $data }
  incr swapped
}

global_connect

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
set report [open $build/scan.rpt w]
puts $report [format "scan_flops      %d" $swapped]
puts $report [format "other_flops     %d" $kept]
close $report
if {$kept > 0} { error "$kept flops are not DFFHQN and have no scan twin" }
write_db $build/scan.odb
