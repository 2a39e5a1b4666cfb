# ============================================================================
# views_lib.tcl : timing model of the block at one corner
# ============================================================================

source [file join [file dirname [info script]] views.tcl]

set corner $::env(VIEW_CORNER)
set spef   $views/dce_$corner.spef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Each copy gets a process scale factor on cell delays. At the nominal process
# it times as the kit's view, and set_pvt later turns it into the derates.
proc scaled_copy {file factor folder} {
  set in [open $file]
  set text [read $in]
  close $in
  set lines "\n  k_process_cell_rise : $factor;\n  k_process_cell_fall : $factor;"
  if {[regsub {\n\s*nom_process\s*:\s*1\s*;} $text "&$lines" text] != 1} {
    error "$file has no nominal process of 1"
  }
  if {![info exists ::nominal_voltage]} {
    regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)} $text -> ::nominal_voltage
    regexp {\n\s*nom_temperature\s*:\s*([0-9.-]+)} $text -> ::nominal_temperature
  }
  set copy [file join $folder [file tail $file]]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

# The first library sets the units of the constraints, so the cells (ps) come ahead of the SRAMs (ns).
set copies $view_work/libs_$corner
file mkdir $copies
foreach lib [corner_libs $corner] { read_liberty [scaled_copy $lib $cell_variation $copies] }
foreach lib $macro_libs { read_liberty [scaled_copy $lib $macro_variation $copies] }

read_db $build/final.odb
read_spef $spef

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source_without_drivers $root/constraints/func.sdc

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Loads set after the first read are timed wrongly until the SPEF is read again.
read_spef $spef

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------
# Sign-off times with the derates of the constraints and no scale factor.
# Interfaces by port name, clk and pclk aside
set interfaces {
  north {cmd_valid* cmd_data* cmd_ready* evt_* rst_n}
  south {dma_* ntx_*}
  apb   {apb_* presetn}
  scan  {scan_in* scan_out* scan_en test_mode scan_clk*}
}

# Figures of every port
dict for {interface patterns} $interfaces {
  set bounded($interface) {}
  foreach kind {setup hold latest earliest} {
    set timed($interface,$kind) {}
    set untimed($interface,$kind) {}
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {clk pclk} || $direction in {power ground}} continue

  set matches {}
  dict for {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend matches $interface }
    }
  }
  if {[llength $matches] != 1} { error "port $name belongs to [llength $matches] interfaces of the model check" }

  switch $direction {
    input {
      set kinds {setup hold}
      set times [input_requirements $port]
      if {$times eq "bounded"} {
        lappend bounded($matches) $name
        continue
      }
    }
    output {
      set kinds {latest earliest}
      set times {}
      foreach kind $kinds side {max min} {
        set arrivals [port_arrivals $name $side]
        if {[dict size $arrivals]} { dict set times $kind [worst $arrivals $side] }
      }
    }
    default { error "port $name is neither input nor output" }
  }
  foreach kind $kinds {
    if {[dict exists $times $kind]} {
      lappend timed($matches,$kind) [list $name [dict get $times $kind]]
    } else {
      lappend untimed($matches,$kind) $name
    }
  }
}

# Smallest and largest figure of each interface
set flat [open $view_work/flat_$corner.tcl w]
puts $flat [list set flat($corner,interfaces) $interfaces]
set paths $view_work/flat_paths_$corner.rpt
file delete $paths
dict for {interface patterns} $interfaces {
  if {![llength [concat $timed($interface,setup) $untimed($interface,setup) $timed($interface,latest) $untimed($interface,latest) \
      $bounded($interface)]]} {
    error "no port matches interface $interface"
  }
  puts $flat [list set flat($corner,$interface,bounded) $bounded($interface)]
  foreach kind {setup latest} {
    if {[llength $untimed($interface,$kind)] && ![llength $timed($interface,$kind)]} {
      error "no $kind figure on any port of $interface"
    }
  }
  foreach kind {setup hold latest earliest} side {max min max min} {
    set extremes {}
    if {[llength $timed($interface,$kind)]} {
      set ordered [lsort -real -index 1 $timed($interface,$kind)]
      set extremes [list [lindex $ordered 0] [lindex $ordered end]]
    }
    puts $flat [list set flat($corner,$interface,$kind) $extremes]
    puts $flat [list set flat($corner,$interface,$kind,timed) [lmap figure $timed($interface,$kind) { lindex $figure 0 }]]
    puts $flat [list set flat($corner,$interface,$kind,untimed) $untimed($interface,$kind)]
    set ends [expr {$kind in {setup hold} ? "-from" : "-to"}]
    foreach pin [lsort -unique [lmap figure $extremes { lindex $figure 0 }]] {
      report_checks $ends [get_ports $pin] -path_delay $side -format full_clock_expanded -digits 2 >> $paths
    }
  }
}

# Clock insertion
foreach clock {clk pclk} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $text -> early late]} {
    error "no latency line for $clock in report_clock_latency"
  }
  puts $flat "set flat($corner,latency_$clock) {$early $late}"
}
close $flat

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The cell derates move into the scale factors: process 2 is the late side and
# 0 the early one. The net derates move into the wires: the late parasitics
# have every resistance scaled up by the net variation and the early ones down.
unset_timing_derate
set_pvt [get_cells *] -max -process 2.0 -voltage $nominal_voltage -temperature $nominal_temperature
set_pvt [get_cells *] -min -process 0.0 -voltage $nominal_voltage -temperature $nominal_temperature

# The script exits with 3 and a message of its own when it scales nothing.
# Any other exit status or message comes from awk itself.
proc scaled_spef {file factor copy} {
  set script {/^\*RES/ { res = 1; print; next } /^\*(END|CAP|CONN|D_NET|R_NET)/ { res = 0 }
    res && NF == 4 { $4 = sprintf("%.6g", $4 * factor); scaled++ } { print }
    END { if (!scaled) { print "no resistance scaled" > "/dev/stderr"; exit 3 } }}
  if {[catch {exec awk -v factor=$factor $script $file > $copy} message options]} {
    lassign [dict get $options -errorcode] kind process status
    if {$kind eq "CHILDSTATUS" && $status == 3 && $message eq "no resistance scaled"} {
      error "$file: no resistance scaled"
    }
    error "awk failed on $file: $message"
  }
  return $copy
}
set late_spef  [scaled_spef $spef [expr {1 + $net_variation}] $view_work/late_$corner.spef]
set early_spef [scaled_spef $spef [expr {1 - $net_variation}] $view_work/early_$corner.spef]
proc read_model_parasitics {} {
  read_spef -max $::late_spef
  read_spef -min $::early_spef
}
read_model_parasitics

# write_timing_model gives every clock-to-output arc the latest arrival only.
# The early view moves each arc's delay table so that, at the constraints'
# load on the port, it gives the earliest arrival of the flat timing.
set earliest {}
set loads {}
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  dict for {key time} [port_arrivals $name min] { dict set earliest $name {*}$key $time }
  dict set loads $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
}

# write_timing_model starts each output table from the arrival at the port,
# timed with the port's load in place, and adds the driving cell's delay from
# the load of the block's own net up to the table's load. Timed at the
# constraints' 5 fF, the integrator's load was counted twice: cmd_ready[0]
# came out 7.7 ps late at SS on the placed and clocked database. The arrivals
# that the model starts from are therefore timed with no load on the ports.
set_load 0 [all_outputs]
read_model_parasitics

set late_lib $views/dce_$corner.lib
write_timing_model -library_name dce_$corner -cell_name dce $late_lib

set in [open $late_lib]
set text [read $in]
close $in
set note "Generated by flow/views_lib.tcl with write_timing_model from $build/final.odb, mode func, corner $corner"
if {[regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note, late view\";" text] != 1} {
  error "$late_lib has no comment attribute"
}
set out [open $late_lib w]
puts -nonewline $out $text
close $out


proc interpolate {axis values x} {
  for {set i 1} {$i < [llength $axis] - 1 && $x > [lindex $axis $i]} {incr i} {}
  lassign [lrange $axis [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set out [open $views/dce_${corner}_early.lib w]
set shifted 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*library\s*\(} $line]} {
    set line [string map [list dce_$corner dce_${corner}_early] $line]
  } elseif {[regexp {^\s*comment\s*:} $line]} {
    set line [string map {"late view" "early view"} $line]
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set arc {}
    set pin_cap ""
  } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> cap] && [info exists pin_cap] && $pin_cap eq ""} {
    set pin_cap $cap
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    set arc [list $related]
  } elseif {[regexp {timing_type\s*:\s*(rising|falling)_edge} $line -> edge]} {
    lappend arc [expr {$edge eq "rising" ? "rise" : "fall"}]
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
    set table $transition
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers] && [info exists table]} {
    set axis [split [string map {" " ""} $numbers] ,]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] && [info exists table]} {
    if {[llength $arc] == 2} {
      if {![dict exists $earliest $pin {*}$arc $table]} { error "no earliest arrival for $pin from $arc $table" }
      set values [split [string map {" " ""} $numbers] ,]
      set load [expr {[dict get $loads $pin] + $pin_cap}]
      set shift [expr {[dict get $earliest $pin {*}$arc $table] - [interpolate $axis $values $load]}]
      set line "$head[join [lmap value $values { format %.5f [expr {$value + $shift}] }] ,]$tail"
      incr shifted
    }
    unset table
  }
  puts $out $line
}
close $out
if {$shifted == 0} { error "the early view moved no clock-to-output table" }
puts "early view: $shifted delay tables moved"

file delete -force $copies $late_spef $early_spef
