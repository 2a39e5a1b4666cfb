# ============================================================================
# shift.sdc : scan shift mode timing, times in ps, loads in fF
# ============================================================================

set sdc_folder [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Each group's edges stay inside its own 2.5 ns slot, so no two groups switch together.
create_clock -name scan_clk0 -period 10000 -waveform {0    1250} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 6250} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 8750} [get_ports scan_clk3]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode selects the shift clock at every clock mux and bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for the whole shift, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive during shift, so the bypassed reset paths stay quiet.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
# The functional clocks are stopped during shift, and the clock muxes would block them anyway.
set_case_analysis 0 [get_ports {clk pclk}]

source $sdc_folder/common.tcl

# ----------------------------------------------------------------------------
# Chains, four per group
# ----------------------------------------------------------------------------
for {set group 0} {$group < 4} {incr group} {
  set outside [at_mean_arrival scan_clk$group]
  set chain_inputs  {}
  set chain_outputs {}
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    lappend chain_inputs  [get_ports "scan_in\[$chain\]"]
    lappend chain_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay  {*}$outside -max 4000 $chain_inputs
  set_input_delay  {*}$outside -min 0    $chain_inputs
  set_output_delay {*}$outside -max 4000 $chain_outputs
  set_output_delay {*}$outside -min 0    $chain_outputs
}

# ----------------------------------------------------------------------------
# Functional ports, by the group that clocks them
# ----------------------------------------------------------------------------
# The tester holds the inputs still and ignores the outputs, but the pins are timed on the scan pins' budget so that
# no port is left without a clock.
for {set group 0} {$group < 4} {incr group} {
  set outside [at_mean_arrival scan_clk$group]
  set inputs  {}
  set outputs {}
  foreach lane [list $group [expr {$group + 4}]] {
    lappend inputs  [get_ports "cmd_valid\[$lane\]"]
    lappend outputs [get_ports "cmd_ready\[$lane\]"] [get_ports "evt_valid\[$lane\]"]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
      lappend inputs [get_ports "cmd_data\[$bit\]"]
    }
    for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
      lappend outputs [get_ports "evt_done\[$bit\]"] [get_ports "evt_error\[$bit\]"]
    }
  }
  switch $group {
    0 {
      lappend inputs  {*}$apb_inputs
      lappend outputs {*}$apb_outputs
    }
    2 {
      lappend inputs  {*}[get_ports {dma_ready ntx_ready}]
      lappend outputs {*}$south_outputs
    }
    3 {
      lappend inputs  {*}[get_ports {dma_cpl* ntx_cpl*}]
    }
  }
  set_input_delay  {*}$outside -max 4000 $inputs
  set_input_delay  {*}$outside -min 0    $inputs
  set_output_delay {*}$outside -max 4000 $outputs
  set_output_delay {*}$outside -min 0    $outputs
}
