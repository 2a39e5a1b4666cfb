# ============================================================================
# scan_stitch.tcl : sixteen scan chains stitched by placed location
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/place.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Flops by clock group
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_groups.tcl]

set core        [$block getCoreArea]
set middle      [expr {([$core yMin] + [$core yMax]) / 2}]
set column      [expr {round(5.0 * $dbu)}]
set excluded    0
foreach group {0 1 2 3} { set flops($group) {} }

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  # Reset synchronizers stay off the chains.
  if {[regexp {^u_(core|apb)_reset_sync\.} [$inst getName]]} {
    incr excluded
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops([clock_group $inst]) [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Path through each group
# ----------------------------------------------------------------------------
# North half west to east, then south half east to west, in columns taken
# alternately up and down, so that each group crosses the middle band once.
proc ordered_path {entries middle column} {
  set north {}
  set south {}
  foreach entry $entries {
    lassign $entry inst x y
    set key [expr {$x / $column}]
    if {$y >= $middle} {
      lappend north [list $inst $key [expr {$key % 2 ? -$y : $y}]]
    } else {
      lappend south [list $inst $key [expr {$key % 2 ? $y : -$y}]]
    }
  }
  set path {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $north]] { lappend path [lindex $entry 0] }
  foreach entry [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $south]] { lappend path [lindex $entry 0] }
  return $path
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $term connect $net
  }
  return $net
}

# The scan outputs were tied low before stitching; each tie that drives only
# its port is removed with its net.
proc drive_port {block name net} {
  set port [$block findBTerm $name]
  set old  [$port getNet]
  $port disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties  {}
    foreach term [$old getITerms] {
      if {[$term isOutputSignal]} { lappend ties [$term getInst] } else { incr loads }
    }
    if {$loads == 0} {
      foreach tie $ties {
        if {[llength [$tie getITerms]] <= 3} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

set report [open $build/scan_chains.rpt w]
set listing [open $build/scan_chains.txt w]
puts $report [format "%-6s %-6s %-7s %s" chain group length "first ... last"]

foreach group {0 1 2 3} {
  set path   [ordered_path $flops($group) $middle $column]
  set total  [llength $path]
  set start  0
  for {set part 0} {$part < 4} {incr part} {
    set chain  [expr {4 * $group + $part}]
    set length [expr {($total - $start) / (4 - $part)}]
    set links  [lrange $path $start [expr {$start + $length - 1}]]
    set start  [expr {$start + $length}]

    # A chain never ends on a synchronizer's first stage.
    set last [lindex $links end]
    if {[regexp {_sync\.stage_first} [$last getName]]} {
      set links [lreplace $links end-1 end $last [lindex $links end-1]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $links {
      set term [$inst findITerm SI]
      $term disconnect
      $term connect $previous
      set previous [output_net $block $inst]
      puts $listing "$chain [$inst getName]"
    }
    drive_port $block "scan_out\[$chain\]" $previous
    puts $report [format "%-6d %-6d %-7d %s ... %s" $chain $group [llength $links] \
      [[lindex $links 0] getName] [[lindex $links end] getName]]
  }
}

puts $report "reset synchronizer flops off the chains: $excluded"
close $report
close $listing

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $build/stitch.odb
