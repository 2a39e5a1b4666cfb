# ============================================================================
# scan_groups.tcl : clock group of each flop, for stitching and checks
# ============================================================================

# Each flop's clock is walked back through any clock gate to its group's
# clock mux. The pclk mux shifts on scan_clk0, so it counts as group 0. Each
# clock net is traced once, since the group nets have thousands of pins.
set net_group [dict create]

proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

proc trace_group {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} { break }
    set name [$driver getName]
    if {[regexp {u_clock_mux_(\d)\.u_cell} $name -> group]} { return $group }
    if {[regexp {u_clock_mux_pclk\.u_cell} $name]} { return 0 }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  error "no clock group found for net [$net getName]"
}

proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $::net_group $key]} { dict set ::net_group $key [trace_group $net] }
  return [dict get $::net_group $key]
}
