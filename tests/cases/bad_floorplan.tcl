# ============================================================================
# bad_floorplan.tcl : rotated macro, moved pin, crossed chain, short core
# ============================================================================

source [file join [file dirname [info script]] .. .. flow config.tcl]
read_db $build/stitch.odb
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
foreach pin [[$block findBTerm {cmd_data[0]}] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
}

# First flop of chain 3 moved onto the scan input of chain 7
set chain3 [[$block findBTerm {scan_in[3]}] getNet]
set chain7 [[$block findBTerm {scan_in[7]}] getNet]
foreach term [$chain3 getITerms] {
  if {[[$term getMTerm] getName] eq "SI"} {
    $term disconnect
    $term connect $chain7
  }
}

# Core one row short of the frozen outline
set core [$block getCoreArea]
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 270}]
$block setCoreArea $short

write_db $build/case_bad.odb
