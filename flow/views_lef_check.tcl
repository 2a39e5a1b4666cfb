# ============================================================================
# views_lef_check.tcl : abstract read back and placed in a small floorplan
# ============================================================================

source [file join [file dirname [info script]] views.tcl]

set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views/dce.lef"}]
read_lef $tech_lef
# The rows take their site from the standard cell abstract.
read_lef [lindex $cell_lefs 1]
read_lef $lef

set db     [ord::get_db]
set master [$db findMaster dce]
if {$master eq "NULL"} { error "$lef defines no macro dce" }
set dbu    [$db getDbuPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

set results {}
set failed 0
proc result {ok text} {
  lappend ::results [format "%-4s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} { incr ::failed }
}
proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set die_width  [expr {round(($core_width + 2 * $core_margin) * $dbu)}]
set die_height [expr {round(($core_height + 2 * $core_margin) * $dbu)}]
result [expr {[$master getType] eq "BLOCK" && $width == $die_width && $height == $die_height}] \
  "class [$master getType], size [microns $width] x [microns $height] um against the floorplan's [microns $die_width] x [microns $die_height]"

set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  } else {
    result 0 "obstruction on $layer short of the outline"
  }
}
set wanted {M1 M2 M3 M4 M5 M6 M7}
result [expr {[lsort $covered] eq [lsort $wanted]}] "outline obstructed on [join [lsort $covered] {, }]"

set signals 0
set bare {}
foreach term [$master getMTerms] {
  set name [$term getName]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] { lappend boxes($name) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signals
  set edge 0
  foreach box [expr {[info exists boxes($name)] ? $boxes($name) : {}}] {
    lassign $box layer left bottom right top
    if {$left <= 0 || $bottom <= 0 || $right >= $width || $top >= $height} { set edge 1 }
  }
  if {!$edge} { lappend bare $name }
}
result [expr {![llength $bare]}] [string trim "$signals signal pins, [llength $bare] without a shape on the outline [lrange $bare 0 4]"]

foreach net {VDD VSS} type {POWER GROUND} {
  set term [$master findMTerm $net]
  if {$term eq "NULL"} {
    result 0 "no $net pin"
    continue
  }
  set counts {}
  foreach box $boxes($net) { dict incr counts [lindex $box 0] }
  result [expr {[$term getSigType] eq $type && [dict exists $counts M8] && [dict exists $counts M9]}] \
    "$net [$term getSigType] pin, shapes by layer: $counts"
}

# Every bump's pad must cover an M9 strap of its own net at the bump's height.
set landed 0
set missed {}
foreach {net x y} [bump_centres [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] {
  set found 0
  foreach box $boxes($net) {
    lassign $box layer left bottom right top
    if {$layer ne "M9"} continue
    set pad_left  [expr {($x - $pad_size / 2) * $dbu}]
    set pad_right [expr {($x + $pad_size / 2) * $dbu}]
    if {$right > $pad_left && $left < $pad_right && $bottom <= $y * $dbu && $top >= $y * $dbu} { set found 1 }
  }
  if {$found} { incr landed } else { lappend missed "$net $x $y" }
}
result [expr {$landed > 0 && ![llength $missed]}] [string trim "$landed bumps land on an M9 pin of their net [join $missed {, }]"]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The block sits in a floorplan with a cell abutting each of its four sides.
set filler INVx1_ASAP7_75t_R
set top $view_work/lef_check.v
set out [open $top w]
puts $out "module lef_check ();"
puts $out "  dce u_dce ();"
foreach side {west east south north} { puts $out "  $filler u_$side ();" }
puts $out "endmodule"
close $out
read_verilog $top
link_design lef_check

set top_width  [expr {$width / double($dbu) + 40}]
set top_height [expr {$height / double($dbu) + 20}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] \
  -core_area [list 5 5 [expr {$top_width - 5}] [expr {$top_height - 5}]] -site $site

set block [ord::get_db_block]
set rows  [$block getRows]
set row   [lindex $rows 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] origin_x origin_y
set block_x [expr {$origin_x + 100 * $site_width}]
set block_y [expr {$origin_y + 10 * $row_height}]

proc place {name x y status} {
  set inst [[ord::get_db_block] findInst $name]
  set orient R0
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { set orient [$row getOrient] }
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} { set orient R0 }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

set cell_width [[[$block findInst u_west] getMaster] getWidth]
place u_dce   $block_x $block_y FIRM
place u_west  [expr {$block_x - $cell_width}] $block_y PLACED
place u_east  [expr {$block_x + $width}] $block_y PLACED
place u_south $block_x [expr {$block_y - $row_height}] PLACED
place u_north $block_x [expr {$block_y + $height}] PLACED

set ok [expr {![catch {check_placement -verbose} message]}]
result $ok "check_placement passes with the block at ([microns $block_x], [microns $block_y]) and four abutting cells"

# One site into the block must be refused, or the check above shows nothing.
place u_east [expr {$block_x + $width - $site_width}] $block_y PLACED
set refused [catch {check_placement -verbose} message]
result $refused "check_placement refuses a cell one site inside the block"
place u_east [expr {$block_x + $width}] $block_y PLACED

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open [expr {[info exists ::env(VIEW_LEF)] ? "[file rootname $lef]_check.rpt" : "$views/lef_check.rpt"}] w]
puts $report "Read-back of [file tail $lef] with the technology LEF, generated by flow/views_lef_check.tcl on $build"
puts $report [join $results \n]
close $report
puts [join $results \n]
if {$failed} { error "$failed checks of the abstract failed" }
