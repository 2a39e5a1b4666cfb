# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set utilization_target $utilization

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/place.odb"}]
set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_db $odb_file

set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
# Every cell counts at its own size, scan flops included; taps are not counted.
set used 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
  set used [expr {$used + [master_area $master]}]
}
set core_area   [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization_pct   %.2f" $utilization]

# The outline is frozen, so a miss here is an open item: it is printed as a miss
# while signoff/pending lists it, and fails otherwise.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : [file join [file dirname [info script]] .. signoff pending]}]
set listed 0
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq "floorplan:starting_utilization"} { set listed 1 }
  }
  close $handle
}
# Repair adds buffers, so only global placement still gives the starting figure.
if {$stage eq "place" && abs($utilization - 100 * $::utilization_target) > 1.0} {
  set text [format "utilization %.2f%% is not within a point of %.0f%%" $utilization [expr {100 * $::utilization_target}]]
  if {$listed} {
    puts "MISS $text, listed in signoff/pending"
  } else {
    fail $text
  }
}
set core_size [list [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "core_um           %.3f x %.3f" {*}$core_size]
if {abs([lindex $core_size 0] - $core_width) > 0.001 || abs([lindex $core_size 1] - $core_height) > 0.001} {
  fail [format "core %.3f x %.3f um is not the frozen outline %.3f x %.3f um" {*}$core_size $core_width $core_height]
}
set shape [expr {double([$core dx]) / [$core dy]}]
puts [format "core_aspect       %.2f" $shape]
if {abs($shape - $aspect) > 0.1} { fail [format "core aspect %.2f is not %.1f" $shape $aspect] }

# ----------------------------------------------------------------------------
# Macros, orientation and keep-outs
# ----------------------------------------------------------------------------
set halo   [expr {round($macro_halo * $dbu)}]
set grid   [expr {[[$db getTech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { fail "$name stands [$inst getOrient], not R0 or MY" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }

  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= [$box xMin] - $halo && [$keep yMin] <= [$box yMin] - $halo &&
        [$keep xMax] >= [$box xMax] + $halo && [$keep yMax] >= [$box yMax] + $halo} { set covered 1 }
  }
  if {!$covered} { fail "$name has no keep-out of $macro_halo um" }
}
puts [format "macros            %d" [llength $macros]]
if {[llength $macros] != 14} { fail "[llength $macros] macros, not 14" }

for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] + $halo && [$other xMin] < [$one xMax] + $halo &&
        [$one yMin] < [$other yMax] + $halo && [$other yMin] < [$one yMax] + $halo} {
      fail "[[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap with their halos"
    }
  }
}

# Legalized cells stay out of the keep-outs; global placement may still straddle their edges.
foreach inst [$block getInsts] {
  if {$stage eq "place" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc side_of {box} {
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set sides {
  {^cmd_}                      north
  {^evt_}                      north
  {^(clk|rst_n)$}              north
  {^dma_}                      south
  {^ntx_}                      south
  {^apb_}                      west
  {^(pclk|presetn)$}           west
  {^(test_mode|scan_)}         west
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set found ""
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set found [side_of $box]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set layer [[$box getTechLayer] getRoutingLevel]
    }
  }
  if {$found eq ""} { fail "$name has no pin"; continue }
  if {$layer > [[[$db getTech] findLayer $max_layer] getRoutingLevel]} { fail "$name is above $max_layer" }
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      if {$found ne $side} { fail "$name is on the $found edge, not $side" }
      break
    }
  }
  if {[string match dma_* $name] && $x > $centre} { fail "$name is in the east half" }
  if {[string match ntx_* $name] && $x < $centre} { fail "$name is in the west half" }
  if {[regexp {^cmd_data\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 64}]
    set from [expr {[$core xMin] + $lane * [$core dx] / 8}]
    if {$x < $from || $x > $from + [$core dx] / 8} { fail "$name is not above lane $lane" }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unpowered 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {[incr unpowered] <= 10} { fail "[$inst getName]/[[$term getMTerm] getName] is not on $wanted" }
    }
  }
}
if {$unpowered > 10} { fail "[expr {$unpowered - 10}] more supply pins are not on their net" }
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![$supply isSpecial] || [llength [$supply getSWires]] == 0} { fail "$net has no grid" }
}

# ----------------------------------------------------------------------------
# Routing layers and scan
# ----------------------------------------------------------------------------
if {$min_layer ne "M2" || $max_layer ne "M7"} { fail "signal layers are $min_layer to $max_layer, not M2 to M7" }
puts [format "scan_flops        %d" $scan_flops]
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { fail "[$inst getName] has no scan flop" }
}

# ----------------------------------------------------------------------------
# Scan chains, once stitched
# ----------------------------------------------------------------------------
# Each chain is followed from its scan input through SI pins and any repair
# buffers to its scan output.
proc chain_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set pin  [[$term getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads $inst
    } elseif {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend loads {*}[chain_loads [$out getNet]] }
      }
    }
  }
  return $loads
}

proc reaches_port {net name} {
  foreach port [$net getBTerms] { if {[$port getName] eq $name} { return 1 } }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} { return 1 }
      }
    }
  }
  return 0
}

if {$stage ne "place"} {
  source [file join [file dirname [info script]] .. flow scan_groups.tcl]
  set on_chain [dict create]
  set lengths  {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] drives no chain"; continue }
    set net    [$port getNet]
    set length 0
    set last   ""
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] == 0} { break }
      if {[llength $loads] > 1} { fail "chain $chain forks after $length flops"; break }
      set flop [lindex $loads 0]
      if {[dict exists $on_chain [$flop getName]]} { fail "chain $chain loops at [$flop getName]"; break }
      dict set on_chain [$flop getName] $chain
      if {[clock_group $flop] != $chain / 4} { fail "chain $chain leaves group [expr {$chain / 4}] at [$flop getName]" }
      set last $flop
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} { break }
    }
    if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} { fail "chain $chain does not end on scan_out\[$chain\]" }
    if {$last ne "" && [regexp {_sync\.stage_first} [$last getName]]} { fail "chain $chain ends on a synchronizer's first stage" }
    lappend lengths $length
  }
  puts "scan_chain_lengths $lengths"
  foreach group {0 1 2 3} {
    set part [lrange $lengths [expr {4 * $group}] [expr {4 * $group + 3}]]
    if {[llength $part] == 4 && [tcl::mathfunc::max {*}$part] - [tcl::mathfunc::min {*}$part] > 2} {
      fail "chains of group $group are not balanced: $part"
    }
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set reset_sync [regexp {^u_(core|apb)_reset_sync\.} $name]
    if {$reset_sync && [dict exists $on_chain $name]} { fail "reset synchronizer flop $name is on a chain" }
    if {!$reset_sync && ![dict exists $on_chain $name]} { incr missing }
  }
  if {$missing > 0} { fail "$missing scan flops are on no chain" }
}

puts [format "failures          %d" $failures]
if {$failures > 0} { exit 1 }
