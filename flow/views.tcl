# ============================================================================
# views.tcl : settings shared by the hand-off view scripts
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set views          $build/views
set view_work      $build/views_work
set view_corners   {SS FF TT}
file mkdir $views $view_work

proc corner_libs {corner} {
  switch $corner {
    SS      { return $::slow_libs }
    FF      { return $::fast_libs }
    TT      { return $::typ_libs }
    default { error "unknown corner $corner" }
  }
}

# ----------------------------------------------------------------------------
# Extraction, as sign-off runs it
# ----------------------------------------------------------------------------
set extraction_rules $platform/rcx_patterns.rules
set cut_resistance   {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# write_timing_model ignores set_timing_derate, so the on-chip variation of the
# constraints is carried by process scale factors in run-time library copies
# (cells) and by scaled wire resistance in run-time parasitics copies (nets).
# The values follow the derates in constraints/common.tcl, and the model check
# shows any drift between them.
set cell_variation   0.05
set macro_variation  0.10
set net_variation    0.05

# write_timing_model counts the clock port's driving cell into every arc, so
# the model and its check read the constraints with set_driving_cell off.
proc source_without_drivers {file} {
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  uplevel #0 [list source $file]
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}

# Model check against flat timing
set model_tolerance  5.0

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------
# Arrivals at a port from the clock edge that launches them, in ps, as a dict
# {clock edge transition} -> time: the earliest for min, the latest for max.
proc port_arrivals {port side {scene ""}} {
  sta::worst_slack_cmd $side
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> path_scene clock mark]} continue
      if {$scene ne "" && $path_scene ne $scene} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      set key [list $clock $edge $transition]
      if {[dict exists $found $key]} { set time [tcl::mathfunc::$side $time [dict get $found $key]] }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

proc worst {times side} {
  if {![dict size $times]} { error "no clocked arrival" }
  tcl::mathfunc::$side {*}[dict values $times]
}

# An input's figures are the latest arrival that meets setup and the earliest
# that meets hold, in ps from the clock edge, over every path from the port.
# A port whose worst path is bounded by set_max_delay -ignore_clock_latency
# returns bounded instead. The model folds the capture clock's insertion
# delay into such an arc, so it has no figure to compare with flat timing.
proc input_requirements {port {scene ""}} {
  set found {}
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  foreach end [find_timing_paths -from $port -path_delay min_max {*}$scenes] {
    if {[$end is_path_delay]} { return bounded }
    set start [[[$end path] start_path] arrival]
    switch [$end min_max] {
      max     { set kind setup; set time [expr {($start + [$end slack]) * 1e12}]; set tighter min }
      min     { set kind hold;  set time [expr {($start - [$end slack]) * 1e12}]; set tighter max }
      default { error "path end from [get_full_name $port] is neither min nor max" }
    }
    if {[dict exists $found $kind]} { set time [tcl::mathfunc::$tighter $time [dict get $found $kind]] }
    dict set found $kind $time
  }
  return $found
}
