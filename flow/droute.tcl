# ============================================================================
# droute.tcl : fill and detailed routing
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Filler goes in after the last repair and before detailed routing, so the
# router sees the final rows.
# Each threshold flavour has its own implant, so each gets its own filler.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $build/route.odb
