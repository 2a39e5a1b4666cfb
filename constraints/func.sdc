# ============================================================================
# func.sdc : functional mode timing, times in ps, loads in fF
# ============================================================================

set sdc_folder [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1000  -waveform {0 500}  [get_ports clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode selects clk and pclk at every clock mux and keeps the chains idle.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift, so the scan inputs of the flops carry no data.
set_case_analysis 0 [get_ports scan_en]

source $sdc_folder/common.tcl

# ----------------------------------------------------------------------------
# clk: handler ports, north edge
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 400 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 400 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# ----------------------------------------------------------------------------
# clk: egress and completion ports, south edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 500 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 500 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs

# ----------------------------------------------------------------------------
# pclk: APB, west edge
# ----------------------------------------------------------------------------
set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -max 4000 $apb_inputs
set_input_delay  {*}$outside -min 0    $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both reset pins are sampled by two-flop synchronizers, so only a one-cycle bound applies and hold is meaningless.
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The APB handshakes cross through synchronizers and held data; a one-core-cycle bound keeps the data ahead of its request.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
