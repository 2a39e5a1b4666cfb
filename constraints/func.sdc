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
# The tester parks the shift clocks low outside shift, and the clock muxes would block them anyway.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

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
# Each reset pin is asynchronous and enters a two-flop synchronizer that samples both edges. The input delay
# only names the sampling domain, the bound replaces its setup check, and a hold check has no meaning.
set_input_delay {*}[at_mean_arrival clk]  0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# clk: scan pins, west edge
# ----------------------------------------------------------------------------
# The stitched chains reach the scan inputs of clk flops here, and scan enable keeps them unselected. They stay
# timed against clk with a 200 ps outside budget each way, so that those pins keep both checks. The last flop
# of a chain also drives functional logic, so its output pin must not load that path beyond this budget.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 200 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The APB handshakes cross through synchronizers and held data; a one-core-cycle bound keeps the data ahead of its request.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
