# ============================================================================
# check_spares.tcl : spare groups kept, unused and within reach
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

# Every logic cell must lie within this Manhattan distance of a complete group.
set spare_distance 30.0

set regions {lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7 middle splitter
             egress_dma egress_ntx scoreboard_dma scoreboard_ntx}

set failures 0
set shown    [dict create]

# Each kind of failure prints its first lines and a count of the rest.
proc fail {topic text {limit 10}} {
  incr ::failures
  dict incr ::shown $topic
  if {[dict get $::shown $topic] <= $limit} { puts "FAIL $text" }
}

foreach variable {CHECK_ODB PLACED} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL $variable does not name a readable file"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Names and the placed list
# ----------------------------------------------------------------------------
set kind_master [dict create {*}$spare_kinds]
set name_pattern "^(spare_([join $regions |])_\\d+)_([join [dict keys $kind_master] |])\$"

# Returns the group prefix, region and kind of a spare, or an empty list.
proc parse_spare {name} {
  if {![regexp $::name_pattern $name -> prefix region kind]} { return {} }
  return [list $prefix $region $kind]
}

set listed [dict create]
set stream [open $::env(PLACED)]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(\S+)\s*$} $line -> name master x y orient]
      || [parse_spare $name] eq ""} {
    fail "placed list" "line $line_number of $::env(PLACED) does not parse: $line"
    continue
  }
  if {[dict exists $listed $name]} { fail "placed list" "$name is listed twice in $::env(PLACED)" }
  dict set listed $name [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
}
close $stream
if {[dict size $listed] == 0} { fail "placed list" "$::env(PLACED) lists no spares" }

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
set spares     [dict create]
set members    [dict create]
set cells      {}
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$inst getName]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
    set parsed [parse_spare $name]
    if {$parsed eq ""} {
      fail "spare added" "spare added $name: the name does not parse"
      continue
    }
    dict set spares $name [list $inst {*}$parsed]
    dict set members [lindex $parsed 0] [lindex $parsed 2] $inst
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} {
    fail "unplaced cell" "cell $name is not placed"
    continue
  }
  set box [$inst getBBox]
  lappend cells $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Placement against the list
# ----------------------------------------------------------------------------
# FIRM and LOCKED are both written as FIXED in DEF.
dict for {name entry} $spares {
  set inst [lindex $entry 0]
  if {![dict exists $listed $name]} {
    fail "spare added" "spare added $name: not in $::env(PLACED)"
    continue
  }
  lassign [dict get $listed $name] master x y orient
  set location [$inst getLocation]
  if {[[$inst getMaster] getName] ne $master} {
    fail "spare resized" "spare resized $name: [[$inst getMaster] getName], listed as $master"
  }
  if {[lindex $location 0] != $x || [lindex $location 1] != $y || [$inst getOrient] ne $orient} {
    fail "spare moved" [format "spare moved %s: at %.3f %.3f %s, listed at %.3f %.3f %s" $name \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [$inst getOrient] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "spare moved" "spare moved $name: placement status [$inst getPlacementStatus], not FIRM"
  }
  if {![$inst isDoNotTouch]} { fail "spare unprotected" "spare unprotected $name: not dont_touch" }
}
dict for {name entry} $listed {
  if {![dict exists $spares $name]} { fail "spare missing" "spare missing $name: listed but not in the design" }
}

# ----------------------------------------------------------------------------
# Complete groups
# ----------------------------------------------------------------------------
set prefixes {}
foreach name [concat [dict keys $listed] [dict keys $spares]] {
  set parsed [parse_spare $name]
  if {$parsed ne ""} { lappend prefixes [lindex $parsed 0] }
}
set prefixes [lsort -unique -dictionary $prefixes]

set complete [dict create]
foreach prefix $prefixes {
  set faults {}
  dict for {kind master} $kind_master {
    if {![dict exists $members $prefix $kind]} {
      lappend faults "$kind missing"
    } elseif {[[[dict get $members $prefix $kind] getMaster] getName] ne $master} {
      lappend faults "$kind is [[[dict get $members $prefix $kind] getMaster] getName], not $master"
    }
  }
  if {[llength $faults] > 0} {
    fail "incomplete group" "incomplete group $prefix: [join $faults {, }]"
    continue
  }
  set x 0.0
  set y 0.0
  dict for {kind inst} [dict get $members $prefix] {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [dict size $kind_master]
  dict set complete $prefix [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
# Tie nets and open outputs
# ----------------------------------------------------------------------------
dict for {name entry} $spares {
  lassign $entry inst prefix region kind
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    set on  [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    set tie_name [spare_tie_net $prefix]
    if {$kind eq "tie" || [$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne $tie_name} {
        fail "spare used" "spare used $name: [$mterm getName] is on $on, not $tie_name"
      }
    } elseif {$net ne "NULL"} {
      fail "spare used" "spare used $name: output [$mterm getName] is on $on"
    }
  }
}

foreach prefix [dict keys $members] {
  set tie_name [spare_tie_net $prefix]
  set net [$block findNet $tie_name]
  if {$net eq "NULL"} {
    fail "spare used" "spare used $prefix: no net $tie_name"
    continue
  }
  if {![$net isDoNotTouch]} { fail "spare unprotected" "spare unprotected $tie_name: net not dont_touch" }
  foreach port [$net getBTerms] { fail "spare used" "spare used $tie_name: reaches port [$port getName]" }
  set drivers 0
  foreach term [$net getITerms] {
    set inst   [$term getInst]
    set pin    [$inst getName]/[[$term getMTerm] getName]
    set parsed [parse_spare [$inst getName]]
    if {![is_spare $inst] || [lindex $parsed 0] ne $prefix} {
      fail "spare used" "spare used $tie_name: reaches $pin"
    } elseif {[[$term getMTerm] getIoType] ne "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} { fail "spare used" "spare used $tie_name: $drivers drivers, not the group's tie cell alone" }
}

# ----------------------------------------------------------------------------
# Distance to the nearest complete group
# ----------------------------------------------------------------------------
# Group centres are kept in buckets of 15 um. Rings of buckets are searched
# outwards until no unsearched bucket can hold a nearer group.
set bucket [expr {15.0 * $dbu}]
set core   [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set columns  [expr {int(ceil([$core dx] / $bucket))}]
set rows     [expr {int(ceil([$core dy] / $bucket))}]
array set centres {}
dict for {prefix centre} $complete {
  lassign $centre x y
  lappend centres([expr {int(floor(($x - $origin_x) / $bucket))}],[expr {int(floor(($y - $origin_y) / $bucket))}]) $x $y
}

set largest  -1.0
set farthest ""
set beyond   {}
if {[llength $cells] == 0} {
  fail distance "distance: no logic cells in $::env(CHECK_ODB)"
} elseif {[dict size $complete] == 0} {
  fail distance "distance: no complete group to measure from"
} else {
  foreach {name x y} $cells {
    set column [expr {int(floor(($x - $origin_x) / $bucket))}]
    set row    [expr {int(floor(($y - $origin_y) / $bucket))}]
    set best   Inf
    for {set ring 0} {$ring <= $columns + $rows} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists centres($i,$j)]} continue
          foreach {gx gy} $centres($i,$j) {
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$distance < $best} { set best $distance }
          }
        }
      }
      if {$best <= $ring * $bucket} break
    }
    set best [expr {$best / $dbu}]
    if {$best > $largest} {
      set largest  $best
      set farthest $name
    }
    if {$best > $spare_distance} { lappend beyond [list $name $best] }
  }
}
foreach entry [lsort -real -decreasing -index 1 $beyond] {
  fail distance [format "distance %s %.2f um from the nearest complete group" {*}$entry]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set by_region [dict create]
foreach region $regions { dict set by_region $region {0 0} }
foreach prefix $prefixes {
  set region [lindex [parse_spare ${prefix}_tie] 1]
  lassign [dict get $by_region $region] whole all
  if {[dict exists $complete $prefix]} { incr whole }
  dict set by_region $region [list $whole [incr all]]
}
dict for {region counts} $by_region {
  if {[lindex $counts 0] == 0} { fail region "region $region has no complete group" [llength $regions] }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Logic cells are counted as by hold_share. Utilization takes logic cells and
# SRAMs over the core, without taps, fillers and decaps as at floorplan.
lassign [hold_share] hold_count hold_area cell_area
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set share     [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "spare groups           %d complete of %d" [dict size $complete] [llength $prefixes]]
puts [format "spare cells            %d" [dict size $spares]]
puts [format "spare area_um2         %.1f" $spare_area]
puts [format "logic cell area_um2    %.1f" $cell_area]
puts [format "spare share_pct        %.2f" $share]
puts [format "utilization_pct        %.2f without spares, %.2f with" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
puts [format "measured cells         %d, every instance but SRAMs, spares, taps, fillers and decaps" [expr {[llength $cells] / 3}]]
if {$farthest ne ""} {
  puts [format "largest distance_um    %.2f at %s (limit %.1f)" $largest $farthest $spare_distance]
}
puts [format "cells beyond limit     %d" [llength $beyond]]
puts "groups by region, complete of all"
dict for {region counts} $by_region { puts [format "  %-16s %d of %d" $region {*}$counts] }

dict for {topic count} $shown {
  if {$topic ne "region" && $count > 10} { puts "FAIL $topic: [expr {$count - 10}] more not shown" }
}
puts [format "failures               %d" $failures]
if {$failures > 0} { exit 1 }
