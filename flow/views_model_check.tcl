# ============================================================================
# views_model_check.tcl : timing models against flat timing
# ============================================================================

source [file join [file dirname [info script]] views.tcl]

# ----------------------------------------------------------------------------
# Models, late and early view of each corner
# ----------------------------------------------------------------------------
define_corners {*}$view_corners
foreach corner $view_corners {
  read_liberty -corner $corner -max $views/dce_$corner.lib
  read_liberty -corner $corner -min $views/dce_${corner}_early.lib
  source $view_work/flat_$corner.tcl
}

# One instance of the model, wired to ports of the same names
set in [open $views/dce.v]
set declarations {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    lappend declarations [string trim $line]
    lappend ports [lindex [string trim $line " ;"] end]
  }
}
close $in
set wrapper $view_work/model_check.v
set out [open $wrapper w]
puts $out "module dce_check ([join $ports {, }]);"
foreach line $declarations { puts $out "  $line" }
puts $out "  dce u_dce ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $out endmodule
close $out
read_lef $tech_lef
read_lef $views/dce.lef
read_verilog $wrapper
link_design dce_check

# ----------------------------------------------------------------------------
# Functional constraints at the model's ports
# ----------------------------------------------------------------------------
# The budgets count from the clock ports here, and the scale factors of the
# model already hold the derates, so the ones in the constraints are removed.
source_without_drivers $root/constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc clock_tree_path {lib clock side} {
  set in [open $lib]
  set text [read $in]
  close $in
  set pattern [format {pin\("%s"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $clock $side]
  if {![regexp $pattern $text -> value]} { error "$lib has no $side clock tree path on $clock" }
  return $value
}

proc model_figures {pin scene} {
  set port [get_ports $pin]
  switch [get_property $port direction] {
    input   { return [input_requirements $port $scene] }
    output  {}
    default { error "port $pin is neither input nor output" }
  }
  set times {}
  foreach kind {latest earliest} side {max min} {
    set arrivals [port_arrivals $pin $side $scene]
    if {[dict size $arrivals]} { dict set times $kind [worst $arrivals $side] }
  }
  return $times
}

# Bus bits in ranges, for the lists of pins in the report
proc ranges {pins} {
  set words {}
  set buses {}
  foreach pin $pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> bus bit]} { dict lappend buses $bus $bit } else { lappend words $pin }
  }
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    set first [lindex $bits 0]
    set last $first
    foreach bit [concat [lrange $bits 1 end] end] {
      if {$bit ne "end" && $bit == $last + 1} {
        set last $bit
        continue
      }
      lappend words [expr {$first == $last ? "$bus\[$first\]" : "$bus\[$first:$last\]"}]
      set first $bit
      set last $bit
    }
  }
  return [join $words " "]
}

set labels {setup "setup requirement" hold "hold requirement" latest "latest arrival" earliest "earliest arrival"}

# A positive difference means a later time in the model. That is optimistic
# for the latest input arrival and the earliest output arrival.
set optimistic {setup later hold earlier latest earlier earliest later}

set rows {}
set failed 0
proc row {corner interface pin label flat model optimistic_when} {
  if {$model eq ""} {
    incr ::failed
    lappend ::rows [format "%-6s  %-9s  %-14s %-30s %9.1f %9s %7s  %-11s  %s" $corner $interface $pin $label $flat - - "" \
      "FAIL, no figure in the model"]
    return
  }
  set difference [expr {$model - $flat}]
  set side [expr {$optimistic_when eq "" || $difference == 0 ? "" : ($difference > 0) == ($optimistic_when eq "later") ? "optimistic" : "pessimistic"}]
  set verdict [expr {abs($difference) <= $::model_tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr ::failed }
  lappend ::rows [format "%-6s  %-9s  %-14s %-30s %9.1f %9.1f %7.1f  %-11s  %s" $corner $interface $pin $label $flat $model \
    $difference $side $verdict]
}

set coverage {}
set bounded  {}
foreach corner $view_corners {
  set paths $view_work/model_paths_$corner.rpt
  file delete $paths
  dict for {interface patterns} $flat($corner,interfaces) {
    if {[llength $flat($corner,$interface,bounded)]} {
      lappend bounded [format "%-6s  %-9s  %s" $corner $interface [ranges $flat($corner,$interface,bounded)]]
    }
    foreach kind {setup hold latest earliest} side {max min max min} {
      set timed   $flat($corner,$interface,$kind,timed)
      set untimed $flat($corner,$interface,$kind,untimed)
      foreach pin [concat $timed $untimed] {
        if {![info exists model($corner,$pin)]} { set model($corner,$pin) [model_figures $pin $corner] }
      }

      # Extremes of the interface
      set extremes $flat($corner,$interface,$kind)
      if {[llength $extremes] != ([llength $timed] ? 2 : 0)} {
        error "flat_$corner.tcl gives [llength $extremes] extremes of $kind on $interface for [llength $timed] timed ports"
      }
      set names {smallest largest}
      if {[llength $extremes] && [lindex $extremes 0 0] eq [lindex $extremes 1 0]} {
        set extremes [lrange $extremes 0 0]
        set names {{only port}}
      }
      foreach figure $extremes extreme [lrange $names 0 [llength $extremes]-1] {
        lassign $figure pin time
        set figures $model($corner,$pin)
        row $corner $interface $pin "[dict get $labels $kind], $extreme" $time \
          [expr {[dict exists $figures $kind] ? [dict get $figures $kind] : ""}] [dict get $optimistic $kind]
        set ends [expr {$kind in {setup hold} ? "-from" : "-to"}]
        report_checks $ends [get_ports $pin] -path_delay $side -scenes $corner -format full_clock_expanded -digits 2 >> $paths
      }

      # Every port timed in both or in neither
      set modelled 0
      set wrong {}
      foreach pin $timed {
        if {[dict exists $model($corner,$pin) $kind]} { incr modelled } else { lappend wrong $pin }
      }
      foreach pin $untimed {
        if {[dict exists $model($corner,$pin) $kind]} { incr modelled; lappend wrong $pin }
      }
      if {![llength $timed] && ![llength $untimed]} continue
      set verdict [expr {[llength $wrong] ? "FAIL, [ranges $wrong]" : "pass"}]
      if {[llength $wrong]} { incr failed }
      lappend coverage [format "%-6s  %-9s  %-18s %6d %6d  %-28s  %s" $corner $interface [dict get $labels $kind] \
        [llength $timed] $modelled $verdict [ranges $untimed]]
    }
  }

  foreach clock {clk pclk} {
    foreach side {min max} index {0 1} label {earliest latest} {
      row $corner clock $clock "insertion delay, $label" [lindex $flat($corner,latency_$clock) $index] \
        [clock_tree_path $views/dce_$corner.lib $clock $side] ""
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set members [lmap {interface patterns} $flat([lindex $view_corners 0],interfaces) { format "  %-9s  %s" $interface [join $patterns ", "] }]
set text [list \
  "Timing models of dce against flat timing, generated by flow/views_model_check.tcl on $build." \
  "" \
  "Flat: final.odb with views/dce_CORNER.spef and constraints/func.sdc less set_driving_cell, with the" \
  "derates of the constraints, on-chip variation and CRPR. Model: dce_CORNER.lib as the late view and" \
  "dce_CORNER_early.lib as the early one, one instance wired to ports of its own names, with the same" \
  "constraints and no derate. Times in ps from the clock edge at the clock port." \
  "" \
  "An input has two figures, the latest arrival that meets setup and the earliest that meets hold. An" \
  "output has its latest and its earliest arrival. At every corner, flow/views_lib.tcl picks from flat" \
  "timing the ports with the smallest and the largest figure of each kind on each interface, and those" \
  "are compared. clk and pclk are compared by their insertion delay. The interfaces hold these ports:" \
  "" \
  {*}$members \
  "" \
  "Tolerance: $model_tolerance ps on every figure, under the 8 ps hold uncertainty of the constraints. The" \
  "scale factors in the model carry the cell derate, and wire resistance scaled up (late) or down (early)" \
  "by the net variation carries the net derate. The scaled wires also change the slews at each load," \
  "which the net derate does not. Output arrivals are timed with no load on the ports before" \
  "write_timing_model adds the driving cell's delay up to the integrator's load." \
  "" \
  "The early view is fitted to the earliest arrival that the scale factors and the early wires give at" \
  "the constraints' load." \
  "" \
  "Estimate: fakeregfile_128x64 and fakeram7_128x64 have a typical view only, which every corner uses" \
  "with a 10% derate, so SS and FF figures of paths through the SRAMs are estimates." \
  "" \
  [format "%-6s  %-9s  %-14s %-30s %9s %9s %7s  %-11s  %s" corner interface port figure flat model diff "model is" verdict] \
  {*}$rows \
  "" \
  "A port with a figure in flat timing must have it in the model, and a port without one (held by case" \
  "analysis, tied off, or under a false path) must have none in the model either." \
  "" \
  [format "%-6s  %-9s  %-18s %6s %6s  %-28s  %s" corner interface figure flat model verdict "ports without the figure"] \
  {*}$coverage \
  "" \
  "Not compared: inputs whose worst path is bounded by set_max_delay -ignore_clock_latency. Their" \
  "flat figure counts no clock latency, and write_timing_model folds the capture clock's insertion" \
  "delay into their setup arcs, so the model's figure is later by about that delay. They are" \
  "asynchronous to the clock they are bounded against, and the integrator bounds them in the same" \
  "way at the top." \
  "" \
  [format "%-6s  %-9s  %s" corner interface ports] \
  {*}[expr {[llength $bounded] ? $bounded : [list "none"]}]]
set report [open $views/model_check.rpt w]
puts $report [join $text \n]
close $report
puts [join $text \n]
if {$failed} { error "$failed model figures differ from flat timing by more than $model_tolerance ps or are missing" }
