# ============================================================================
# spares.tcl : spare cell groups for metal-only fixes
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/repair.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]

# ----------------------------------------------------------------------------
# Macros and regions
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
set lane_macros {}
set dma_banks   {}
set ntx_banks   {}
set words       {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[regexp {^u_lane_\d} $name]} {
    lappend lane_macros $edges
  } elseif {[regexp {^u_scoreboard\W.*dma} $name]} {
    lappend dma_banks $edges
  } elseif {[regexp {^u_scoreboard\W.*ntx} $name]} {
    lappend ntx_banks $edges
  } elseif {[regexp {^u_window\W} $name]} {
    lappend words $edges
  }
}
foreach {list count} {lane_macros 8 dma_banks 2 ntx_banks 2 words 2} {
  if {[llength [set $list]] != $count} { error "found [llength [set $list]] macros for $list, not $count" }
}

proc edge {boxes index pick} {
  return [tcl::mathfunc::$pick {*}[lmap box $boxes { lindex $box $index }]]
}

# The middle band lies between the lane SRAMs and the scoreboard banks. South
# of it, the scoreboard regions lie outside the banks, the egress regions
# between the banks and the window SRAMs, and the splitter between the words.
set band_top    [edge $lane_macros 1 min]
set band_bottom [edge [concat $dma_banks $ntx_banks] 3 max]
set lane_pitch  [expr {($core_right - $core_left) / 8.0}]
proc region_of {x y} {
  global band_top band_bottom lane_pitch core_left dma_banks ntx_banks words
  if {$y >= $band_top} {
    set lane [expr {min(7, max(0, int(($x - $core_left) / $lane_pitch)))}]
    return lane$lane
  }
  if {$y >= $band_bottom} { return middle }
  if {$x < [edge $dma_banks 0 min]} { return scoreboard_dma }
  if {$x < [edge $words 0 min]}     { return egress_dma }
  if {$x < [edge $words 2 max]}     { return splitter }
  if {$x < [edge $ntx_banks 0 min]} { return egress_ntx }
  return scoreboard_ntx
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Each row keeps a sorted list of taken spans, from the placed cells, the
# SRAMs and the hard placement blockages around them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
  set box   [$row getBBox]
  set index [expr {([$box yMin] - $core_bottom) / $row_height}]
  dict lappend rows $index [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}

proc take {index from to} {
  global taken sorted
  dict lappend taken $index [list $from $to]
  dict unset sorted $index
}

proc take_box {xmin ymin xmax ymax} {
  global row_height core_bottom
  set first [expr {max(0, ($ymin - $core_bottom) / $row_height)}]
  set last  [expr {($ymax - $core_bottom - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} { take $index $xmin $xmax }
}

set taken  [dict create]
set sorted [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spans of a row segment, between its taken spans
proc free_spans {index segment} {
  global taken sorted
  lassign $segment left right
  set spans {}
  set start $left
  if {![dict exists $sorted $index]} {
    dict set sorted $index [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
  }
  foreach span [dict get $sorted $index] {
    lassign $span from to
    if {$to <= $start || $from >= $right} continue
    if {$from > $start} { lappend spans [list $start $from] }
    set start [expr {max($start, $to)}]
  }
  if {$start < $right} { lappend spans [list $start $right] }
  return $spans
}

# Nearest legal site to the point for a cell of the given width, with a free
# gap on each side, or an empty list when none is within reach.
proc nearest_site {x y width} {
  global rows row_height site_width core_bottom spare_reach spare_gap dbu
  set gap   [expr {$spare_gap * $site_width}]
  set reach [expr {round($spare_reach * $dbu)}]
  set best  {}
  set cost  {}
  set centre_row [expr {($y - $core_bottom) / $row_height}]
  set span_rows  [expr {$reach / $row_height + 1}]
  for {set index [expr {$centre_row - $span_rows}]} {$index <= $centre_row + $span_rows} {incr index} {
    if {![dict exists $rows $index]} continue
    foreach segment [dict get $rows $index] {
      lassign $segment left right bottom orient
      set dy [expr {abs($bottom + $row_height / 2 - $y)}]
      if {$dy > $reach} continue
      foreach span [free_spans $index $segment] {
        lassign $span from to
        set low  [expr {$from == $left ? $from : $from + $gap}]
        set high [expr {($to == $right ? $to : $to - $gap) - $width}]
        set low  [expr {$left + (($low - $left + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {$left + (($high - $left) / $site_width) * $site_width}]
        if {$high < $low} continue
        set want [expr {$x - $width / 2}]
        set want [expr {$left + round(double($want - $left) / $site_width) * $site_width}]
        set at   [expr {min($high, max($low, $want))}]
        set here [expr {abs($at + $width / 2 - $x) + $dy}]
        if {$here > $reach} continue
        if {$cost eq "" || $here < $cost} {
          set cost $here
          set best [list $index $at $bottom $orient]
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set middle_row  [expr {($band_top + $band_bottom) / 2}]
set row_pitch   [expr {round($spare_row_pitch * $dbu)}]
set column_step [expr {double($core_right - $core_left) / $spare_columns}]
set row_offset  [expr {($spare_rows - 1) / 2}]
set groups      {}
set skipped     {}
set counts      [dict create]
set record      [open $build/spares_placed.txt w]

for {set row 0} {$row < $spare_rows} {incr row} {
  set y [expr {$middle_row + ($row - $row_offset) * $row_pitch}]
  if {$y <= $core_bottom || $y >= $core_top} { error "lattice row $row at [expr {$y / double($dbu)}] um is outside the core" }
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round($core_left + ($column + 0.5) * $column_step)}]
    set on_macro 0
    foreach box $macro_boxes {
      lassign $box xmin ymin xmax ymax
      if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} { set on_macro 1 }
    }
    if {$on_macro} {
      lappend skipped [list $column $row]
      continue
    }

    set region [region_of $x $y]
    dict incr counts $region
    set prefix "spare_${region}_[dict get $counts $region]"
    set tie_net [odb::dbNet_create $block [spare_tie_net $prefix]]
    set members {}
    foreach {kind master_name} $spare_kinds {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name" }
      set site [nearest_site $x $y [$master getWidth]]
      if {$site eq ""} { error "no free site for $prefix $kind within $spare_reach um" }
      lassign $site index at bottom orient
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $at $bottom
      $inst setPlacementStatus FIRM
      take $index [expr {$at - $spare_gap * $site_width}] [expr {$at + [$master getWidth] + $spare_gap * $site_width}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tie"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend members $inst
      puts $record [format "%s %s %.3f %.3f %s" [$inst getName] $master_name \
        [expr {$at / double($dbu)}] [expr {$bottom / double($dbu)}] $orient]
    }
    lappend groups [list $prefix $x $y $members $tie_net]
  }
}
close $record
global_connect

# Spares are dont_touch, and so are their tie nets, so that no repair sizes,
# buffers or rewires them. Supplies are connected first, since a dont_touch
# cell refuses new connections.
foreach group $groups {
  lassign $group prefix x y members tie_net
  foreach inst $members { $inst setDoNotTouch 1 }
  $tie_net setDoNotTouch 1
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * double($core_top - $core_bottom) / ($dbu * $dbu)}]
set share     [expr {100.0 * $spare_area / $cell_area}]
set report [open $build/spares.rpt w]
puts $report [format "groups                %d" [llength $groups]]
puts $report [format "lattice points on SRAMs %d" [llength $skipped]]
puts $report [format "spare cells           %d" [expr {[llength $groups] * [llength $spare_kinds] / 2}]]
puts $report [format "spare area_um2        %.1f" $spare_area]
puts $report [format "logic cell area_um2   %.1f" $cell_area]
puts $report [format "spare share_pct       %.2f" $share]
puts $report [format "utilization_pct       %.2f without spares, %.2f with" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
puts $report "\ngroups by region"
foreach region [lsort [dict keys $counts]] { puts $report [format "  %-16s %d" $region [dict get $counts $region]] }
close $report
if {$share < 1.5 || $share > 3.0} { error [format "spares take %.2f%% of the logic cell area, outside 1.5 to 3%%" $share] }
write_db $build/spares.odb
