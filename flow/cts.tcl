# ============================================================================
# cts.tcl : group clock trees, SRAM clock taps, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build/spares.odb

# The clock pin slew limit is judged at typical, so that corner is timed too.
define_corners slow fast typical
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
foreach lib [concat $typ_libs $macro_libs]  { read_liberty -corner typical $lib }
source $platform/setRC.tcl
read_sdc $root/constraints/func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the trees
# ----------------------------------------------------------------------------
# Each SRAM is hung on its tree one level above the registers after the tree
# is built, which takes its clock pin about one buffer ahead of them.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" && ![regexp {^(clk|wclk|rclk)$} [[$term getMTerm] getName]]} { continue }
    set net [$term getNet]
    if {$net eq "NULL"} { continue }
    lappend sram_pins [list $inst [[$term getMTerm] getName] [$net getName]]
    $term disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunks run, not at the platform's
# default resistance.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# The automatic clusters (30 sinks within 50 um) gave leaf nets whose clock
# pins slewed up to 115 ps at typical against the 60 ps limit (run dce).
# The clock gates are the trees' macro sinks. In clusters of four, one leaf
# net fed gates of lanes 1 and 5 across 190 um (run dce2), so each lane's six
# gates share a cluster of their own.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
  -macro_clustering_size 6 -macro_clustering_max_diameter 20 \
  -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------
# The trees below the clock gates stop at H-tree branch points, and a branch
# point that falls on an SRAM is legalized to its far edge. Those leaf nets,
# and sink clusters that straddle an SRAM, were routed around the SRAM on M2
# and M3 and reached 105 ps at typical (run dce2), which placement estimates
# cannot see. The sinks of each leaf net are regrouped so that no group spans
# an SRAM, and each group gets a buffer of the leaf's own cell at its centroid,
# fed from the leaf's parent net so that the tree keeps its depth.
set leaf_link     [expr {round(12 * $dbu)}]
set leaf_span     [expr {round(30 * $dbu)}]
set leaf_size     16
set leaf_distance [expr {round(6 * $dbu)}]

# Registers sit inside the SRAM halos, so only the SRAM outlines count.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc term_point {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
}

proc spans_sram {a b} {
  lassign $a ax ay
  lassign $b bx by
  foreach box $::sram_boxes {
    lassign $box x0 y0 x1 y1
    if {max($ax, $bx) > $x0 && min($ax, $bx) < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} { return 1 }
  }
  return 0
}

proc centroid {points} {
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Halves a group across its longer side until it is small enough.
proc bisect {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $::leaf_size && $width + $height <= $::leaf_span} { return [list $points] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]]
}

# Sinks closer than leaf_link with no SRAM between them share a group.
proc sink_groups {points} {
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set a [lindex $points $i]
      set b [lindex $points $j]
      if {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) > $::leaf_link} { continue }
      if {[spans_sram $a $b]} { continue }
      set ra $i
      while {$parent($ra) != $ra} { set ra $parent($ra) }
      set rb $j
      while {$parent($rb) != $rb} { set rb $parent($rb) }
      if {$ra != $rb} { set parent($rb) $ra }
    }
  }
  set members [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$parent($root) != $root} { set root $parent($root) }
    dict lappend members $root [lindex $points $i]
  }
  set groups {}
  dict for {root group} $members { lappend groups {*}[bisect $group] }
  return [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $groups]
}

proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# Nets driven by a tree buffer whose loads are all register or gate clock pins
proc leaf_nets {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || ![is_buffer $inst]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { continue }
    set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {[llength $loads] == 0} { continue }
    set sinks 1
    foreach term $loads {
      set master [[$term getInst] getMaster]
      if {![$master isSequential] || [$master isBlock]} { set sinks 0; break }
    }
    if {$sinks} { lappend leaves [list $inst $net $loads] }
  }
  return $leaves
}

set split_count 0
set moved_count 0
foreach leaf [leaf_nets] {
  lassign $leaf driver net loads
  set groups [sink_groups [lmap term $loads { term_point $term }]]
  lassign [centroid [lindex $groups 0]] x y
  lassign [$driver getLocation] dx dy
  if {[llength $groups] == 1 && abs($dx - $x) + abs($dy - $y) <= $leaf_distance} { continue }

  # The largest group keeps the leaf buffer, which moves to its centroid.
  set half_width [expr {[[$driver getMaster] getWidth] / 2}]
  $driver setLocation [expr {$x - $half_width}] $y
  $driver setPlacementStatus PLACED
  incr moved_count
  set parent [[$driver findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    incr split_count
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$split_count"]
    set branch [odb::dbNet_create $block "clknet_split_$split_count"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    foreach point $group {
      set term [lindex $point 2]
      $term disconnect
      $term connect $branch
    }
    lassign [centroid $group] x y
    $buffer setLocation [expr {$x - $half_width}] $y
    $buffer setPlacementStatus PLACED
  }
}
puts "leaf nets regrouped: $moved_count, buffers added: $split_count"
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM clock pin loads 25 fF, so every SRAM gets a clock buffer of its own
# beside its pins. The buffer is fed two levels above the registers nearest to
# the SRAM, which takes its pins about one tree level ahead of them.
proc tree_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal] || ![$term isInputSignal]} { continue }
      set inst [$term getInst]
      if {![string match *BUF* [[$inst getMaster] getName]]} { continue }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [list $inst [$term getNet] [$out getNet]]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc drives_flops {net} {
  foreach term [$net getITerms] {
    if {[string match SDFH* [[[$term getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc driver_input {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { continue }
    set inst [$term getInst]
    if {![string match *BUF* [[$inst getMaster] getName]]} { return $net }
    return [[$inst findITerm A] getNet]
  }
  return $net
}

set tap_buffer    [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set taps          [open $build/sram_taps.rpt w]
set sram_clocks   [dict create]
foreach entry $sram_pins {
  lassign $entry inst pin root_name
  dict lappend sram_clocks [$inst getName] [list $inst $pin $root_name]
}
dict for {name pins} $sram_clocks {
  lassign [lindex $pins 0] inst pin root_name
  set tree_root [$block findNet $root_name]
  set box    [$inst getBBox]
  set best   ""
  set reach  -1
  foreach buffer [tree_buffers $tree_root] {
    lassign $buffer cell input output
    if {![drives_flops $output]} { continue }
    set place [$cell getBBox]
    set distance [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}]
    if {$reach < 0 || $distance < $reach} {
      set best  $input
      set reach $distance
    }
  }
  if {$best eq ""} { set tap $tree_root } else { set tap [driver_input $best] }

  set buffer [odb::dbInst_create $block $tap_buffer "${name}_clock_buffer"]
  set net    [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach pin_entry $pins {
    [$inst findITerm [lindex $pin_entry 1]] connect $net
  }
  # Pins are on the SRAM's west edge.
  set pin_box [[lindex [[[$inst findITerm $pin] getMTerm] getMPins] 0] getBBox]
  lassign [$inst getOrigin] x y
  $buffer setLocation [expr {$x - round(3.0 * $dbu)}] [expr {$y + [$pin_box yMin]}]
  $buffer setPlacementStatus PLACED
  puts $taps [format "%-40s %s" $name [$tap getName]]
}
close $taps

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path to within 50 ps of the clk
# mean at each corner, and the tree builder leaves gated trees up to 60 ps
# early at SS (run dce2). Early registers get a buffer of their own, or their
# whole gated tree one more buffer after its gate; late ones get a buffer of
# their own one level up.
set_propagated_clock [all_clocks]
set_variation
set port_margin 20.0
set port_passes 4
set port_buffer BUFx4_ASAP7_75t_R
set gate_buffer BUFx12f_ASAP7_75t_R

# Registers on port paths: capture of an input, launch of an output
proc port_registers {} {
  set names [dict create]
  set inputs [all_inputs -no_clocks]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_path_delay]} { continue }
    set pin [get_property $end endpoint_clock_pin]
    if {$pin ne ""} { dict set names [get_full_name $pin] 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set names [get_full_name $pin] 1
  }
  return $names
}

# Latency of every clk register at each corner in ps, as sign-off takes it
# (midway between early and late), and the mean at each corner
proc clock_latencies {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set found [dict create]
  set sums [dict create]
  dict for {pin corners} [dict get $all clk] {
    set name [get_full_name $pin]
    set ::clock_pins($name) $pin
    dict for {corner time} $corners {
      dict set found $name $corner [expr {$time * 1e12}]
      if {![dict exists $sums $corner]} { dict set sums $corner 0.0 }
      dict set sums $corner [expr {[dict get $sums $corner] + $time * 1e12}]
    }
  }
  set count [dict size $found]
  return [list $found [dict map {corner sum} $sums { expr {$sum / $count} }]]
}

proc term_pin {term} { get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }

# Clock gate above a register's leaf net, through buffers only
proc clock_gate_above {term} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver [$term getNet]]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    if {![is_buffer $inst]} { return NULL }
    set term [$inst findITerm A]
  }
  return NULL
}

# Clock pins below a net, through buffers
proc subtree_sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { continue }
    set inst [$term getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[subtree_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend found [get_full_name [term_pin $term]]
    }
  }
  return $found
}

# Balance passes at SS
set port_names [port_registers]
set port_count 0
for {set pass 0} {1} {incr pass} {
  estimate_parasitics -placement
  lassign [clock_latencies] latency mean
  set slow_mean [dict get $mean slow]
  set early [dict create]
  set late  [dict create]
  dict for {name _} $port_names {
    if {![dict exists $latency $name]} { continue }
    set offset [expr {[dict get $latency $name slow] - $slow_mean}]
    set term [sta::sta_to_db_pin $clock_pins($name)]
    if {$offset < -$port_margin} { dict lappend early [[$term getNet] getName] [list $term $offset] }
    if {$offset > $port_margin}  { dict lappend late  [[$term getNet] getName] [list $term $offset] }
  }
  set offsets {}
  dict for {name _} $port_names {
    if {[dict exists $latency $name]} { lappend offsets [expr {[dict get $latency $name slow] - $slow_mean}] }
  }
  puts [format "port registers, pass %d: mean %.1f ps, %.1f to %.1f ps, %d leaf nets early, %d late" $pass $slow_mean \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [dict size $early] [dict size $late]]
  if {$pass == $port_passes || ([dict size $early] == 0 && [dict size $late] == 0)} { break }

  # Gated trees whose registers are all early port registers
  set gates [dict create]
  dict for {net entries} $early {
    set gate [clock_gate_above [lindex $entries 0 0]]
    if {$gate ne "NULL"} { dict lappend gates [$gate getName] $net }
  }
  set done {}
  dict for {name nets} $gates {
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]
    set offsets {}
    foreach sink [subtree_sinks $gated] {
      if {![dict exists $port_names $sink] || ![dict exists $latency $sink]} { set offsets {}; break }
      lappend offsets [expr {[dict get $latency $sink slow] - $slow_mean}]
    }
    if {[llength $offsets] == 0 || [tcl::mathfunc::max {*}$offsets] >= 0.0} { continue }
    if {[tcl::mathop::+ {*}$offsets] / [llength $offsets] >= -$port_margin} { continue }
    lassign [$gate getLocation] x y
    incr port_count
    insert_buffer -buffer_cell $gate_buffer -net [get_nets [$gated getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "clkbuf_port_$port_count" -net_name "clknet_port_$port_count"
    lappend done {*}$nets
  }

  # Early leaf groups
  dict for {net entries} $early {
    if {$net in $done} { continue }
    set pins [concat {*}[lmap entry $entries { term_pin [lindex $entry 0] }]]
    lassign [centroid [lmap entry $entries { term_point [lindex $entry 0] }]] x y
    incr port_count
    insert_buffer -buffer_cell $port_buffer -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "clkbuf_port_$port_count" -net_name "clknet_port_$port_count"
  }
  # A late group gets a buffer of its own fed one level higher, which keeps
  # its slew and saves one tree stage.
  dict for {net entries} $late {
    set driver [net_driver [[lindex $entries 0 0] getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { continue }
    set tap [[[$driver getInst] findITerm A] getNet]
    set upper [net_driver $tap]
    if {$upper ne "NULL" && [is_buffer [$upper getInst]]} { set tap [[[$upper getInst] findITerm A] getNet] }
    incr port_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer] "clkbuf_late_$port_count"]
    set branch [odb::dbNet_create $block "clknet_late_$port_count"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $branch
    foreach entry $entries {
      set term [lindex $entry 0]
      $term disconnect
      $term connect $branch
    }
    lassign [centroid [lmap entry $entries { term_point [lindex $entry 0] }]] x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set leaf [$driver getNet]
    if {[llength [$leaf getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $leaf
    }
  }
}
puts "port register buffers: $port_count"

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------
# Each SRAM pin must lead its collar registers by 12 to 50 ps. An SRAM more
# than 42 ps ahead on estimates gets one more buffer in front of its own,
# because routing moved the leads by up to 10 ps (run dce2).
set lead_limit 42.0
set lead_count 0
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set sram_pin [lindex [lmap term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getName] ne "${name}_clock"} continue
    set term
  }] 0]
  set sram_time [get_property [term_pin $sram_pin] arrival_max_rise]
  regsub {_sram\.u_macro$} $name {_collar} collar
  set times [lmap flop [get_cells -quiet "${collar}.*"] {
    set pin [get_pins -quiet -of_objects $flop -filter "name == CLK"]
    if {$pin eq ""} continue
    get_property $pin arrival_max_rise
  }]
  if {[llength $times] == 0} { error "no collar registers for $name" }
  set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_time}]
  if {$lead <= $lead_limit} { continue }
  set buffer [$block findInst "${name}_clock_buffer"]
  lassign [$buffer getLocation] x y
  incr lead_count
  insert_buffer -buffer_cell $gate_buffer -load_pins [term_pin [$buffer findITerm A]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name "${name}_clock_delay" -net_name "${name}_clock_delay"
  puts [format "%s leads its collar by %.1f ps, one buffer added" $name $lead]
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair with propagated clocks
# ----------------------------------------------------------------------------
# The port delays are taken again against the built tree's mean arrival.
set clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_variation
set_estimate_rc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Hold is fixed with the kit's delay cells, which synthesis may not use.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $build/cts_hold_paths.rpt
report_tns -digits 1 > $build/cts.rpt
report_wns -digits 1 >> $build/cts.rpt
report_worst_slack -min -digits 1 >> $build/cts.rpt
report_design_area >> $build/cts.rpt

# Clock pin slew at typical
set slews {}
foreach pin [all_registers -clock_pins] {
  set inst   [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [is_spare $inst]} { continue }
  with_output_to_variable text [list report_slews -corner typical -digits 2 $pin]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} { error "no slew at [get_full_name $pin]: $text" }
  lappend slews [list [expr {max($rise, $fall)}] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over_limit 0
set over_target 0
foreach entry $slews {
  if {[lindex $entry 0] > 60.0} { incr over_limit }
  if {[lindex $entry 0] > 50.0} { incr over_target }
}
set report [open $build/cts_clocks.rpt w]
puts $report [format "clock pins %d at typical: worst %.1f ps, %d over 60 ps, %d over 50 ps" \
  [llength $slews] [lindex $slews 0 0] $over_limit $over_target]
foreach entry [lrange $slews 0 9] { puts $report [format "  %6.1f  %s" {*}$entry] }

# Placement estimates do not see a detour around an SRAM, so leaf nets whose
# box from the buffer to a sink overlaps one are listed.
set across {}
foreach leaf [leaf_nets] {
  lassign $leaf driver net loads
  set source [term_point [$driver findITerm Y]]
  foreach term $loads {
    if {[spans_sram $source [term_point $term]]} { lappend across [$net getName]; break }
  }
}
puts $report [format "leaf nets overlapping an SRAM: %d %s" [llength $across] [lrange $across 0 9]]

# Port registers against the clk mean
lassign [clock_latencies] latency mean
puts $report ""
puts $report [format "%-8s %-9s %-9s %-9s %-6s %s" corner mean_ps early_ps late_ps ports over_50_ps]
foreach corner {slow typical fast} {
  set offsets {}
  dict for {name _} $port_names {
    if {[dict exists $latency $name]} { lappend offsets [expr {[dict get $latency $name $corner] - [dict get $mean $corner]}] }
  }
  set over [llength [lmap offset $offsets { if {abs($offset) <= 50.0} continue; set offset }]]
  puts $report [format "%-8s %-9.1f %-9.1f %-9.1f %-6d %d" $corner [dict get $mean $corner] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets] $over]
}
close $report
puts [exec cat $build/cts_clocks.rpt]
write_db $build/cts.odb
