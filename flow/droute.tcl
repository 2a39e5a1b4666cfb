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
place_fillers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $build/route.odb
