# ============================================================================
# bad_floorplan.tcl : placed design with a rotated macro and a moved pin
# ============================================================================

source [file join [file dirname [info script]] .. .. flow config.tcl]
read_db $build/place.odb
set block [ord::get_db_block]

# Queue SRAM of lane 0 turned to R90
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_lane_0* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# cmd_data[0] moved to the south edge
set die [$block getDieArea]
foreach pin [[$block findBTerm {cmd_data\[0\]}] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
}

write_db $build/case_bad.odb
