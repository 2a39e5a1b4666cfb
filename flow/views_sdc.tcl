# ============================================================================
# views_sdc.tcl : constraints of one mode, resolved, with their reasons
# ============================================================================

source [file join [file dirname [info script]] views.tcl]

set mode $::env(VIEW_MODE)

# ----------------------------------------------------------------------------
# Every corner, so that each reference pin lies near the mean at all of them
# ----------------------------------------------------------------------------
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $build/final.odb
foreach corner $view_corners { read_spef -corner $corner $views/dce_$corner.spef }

# ----------------------------------------------------------------------------
# Written reasons
# ----------------------------------------------------------------------------
# write_sdc drops comments. Each exception is read with the comment above it
# in its source file: path exceptions carry it as -comment, and the reasons
# for case analysis and derates on cells are kept by object name. The timer
# reads its callers' frames as lists, so the wrappers avoid {*} in their bodies.
proc comment_above {file line} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set index [expr {$line - 2}]
  while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![regexp {^\s*#} [lindex $lines $index]]} {
    incr index -1
  }
  set words {}
  while {$index >= 0 && [regexp {^\s*#\s*(.*)$} [lindex $lines $index] -> text] && ![regexp {^-+$} $text]} {
    set words [linsert $words 0 $text]
    incr index -1
  }
  return [join $words " "]
}

# The innermost line of a constraints file that led to the call
proc written_reason {} {
  set folder [file normalize $::root/constraints]
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file] &&
        [string match $folder/* [file normalize [dict get $frame file]]]} {
      set reason [comment_above [dict get $frame file] [dict get $frame line]]
      if {$reason eq ""} { error "[dict get $frame file]:[dict get $frame line] has no written reason" }
      return $reason
    }
  }
  error "an exception was set outside the constraints files"
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
  rename ::$command ::views_$command
  proc ::$command {args} [format {
    uplevel 1 [concat views_%s $args [list -comment [written_reason]]]
  } $command]
}

set ::object_reasons {}
proc object_names {objects} {
  lmap object $objects {
    if {[catch {get_full_name $object} name]} { set name [$object name] }
    string map {\\ {}} $name
  }
}

rename ::set_case_analysis ::views_set_case_analysis
proc ::set_case_analysis {value objects} {
  set reason [written_reason]
  foreach name [object_names $objects] { dict set ::object_reasons $name $reason }
  uplevel 1 [list views_set_case_analysis $value $objects]
}

rename ::set_timing_derate ::views_set_timing_derate
proc ::set_timing_derate {args} {
  set objects [lindex $args end]
  if {![string match -* $objects] && ![string is double -strict $objects]} {
    set reason [written_reason]
    foreach name [object_names $objects] { dict set ::object_reasons [lindex [split $name /] end] $reason }
  }
  uplevel 1 [concat views_set_timing_derate $args]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set written $view_work/${mode}_written.sdc
write_sdc -no_timestamp $written

# Each reference pin, with its largest distance from the mean register arrival of its clock over the corners
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lassign [::clock_arrival::measure $clock] name pins means
  set pin $::clock_arrival::chosen($key)
  set off 0.0
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock] {
    set off [expr {max($off, abs($time - [dict get $means $corner]) * 1e12)}]
  }
  lappend references [format "# %s budgets count from %s, %.1f ps at most from the mean arrival." $clock $label $off]
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------
proc comment_lines {reason} {
  set lines {}
  set line "#"
  foreach word [split $reason " "] {
    if {[string length "$line $word"] > 110} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  join $lines \n
}

set in [open $written]
set text [read $in]
close $in

set out [open $views/dce_$mode.sdc w]
puts $out "# [string repeat = 76]"
puts $out "# dce_$mode.sdc : generated by flow/views_sdc.tcl, do not edit"
puts $out "# [string repeat = 76]"
puts $out "# Mode $mode of $build, resolved from constraints/$mode.sdc by write_sdc."
puts $out "# Times in ps, loads in fF. Reference pins are leaf pins of the block netlist."
puts $out "# Each exception carries the reason written above it in the source."
puts $out [join $references \n]

# The banner of write_sdc gives way to the one above.
set lines [split $text \n]
if {[string match "# Created by write_sdc*" [lindex $lines 1]]} { set lines [lrange $lines 3 end] }

set exceptions 0
set command ""
set written_commands {}
foreach line $lines {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  # Each corner's copy of an SRAM view brings its own copy of the derate.
  if {[regexp {^set_} $command] && [dict exists $written_commands $command]} {
    set command ""
    continue
  }
  dict set written_commands $command 1
  set name [lindex [split [string trim $command]] 0]
  set reason ""
  if {$name in {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}} {
    if {![regexp {\-comment \{([^\}]*)\}} $command -> reason]} { error "no reason kept for: $command" }
  } elseif {$name eq "set_case_analysis" || ($name eq "set_timing_derate" && [regexp {\[get_} $command])} {
    if {![regexp {\[get_[a-z_]+ \{([^\}]*)\}\]} $command -> object]} { error "cannot read the object of: $command" }
    set object [string map {\\ {}} $object]
    if {$name eq "set_timing_derate"} { set object [lindex [split $object /] end] }
    if {![dict exists $::object_reasons $object]} { error "no reason kept for: $command" }
    set reason [dict get $::object_reasons $object]
  } elseif {$name in {set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense}} {
    error "the hand-off has no reason for: $command"
  }
  if {$reason ne ""} {
    puts $out [comment_lines $reason]
    incr exceptions
  }
  puts $out $command
  set command ""
}
close $out
puts "dce_$mode.sdc: $exceptions exceptions with their reasons"
