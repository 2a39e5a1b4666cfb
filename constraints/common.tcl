# ============================================================================
# common.tcl : loads, drivers, derates and ports shared by all modes
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set clock_ports    [get_ports {clk pclk scan_clk*}]
set north_inputs   [get_ports {cmd_valid* cmd_data*}]
set north_outputs  [get_ports {cmd_ready* evt_*}]
set south_inputs   [get_ports {dma_ready dma_cpl* ntx_ready ntx_cpl*}]
set south_outputs  [get_ports {dma_valid dma_desc* ntx_valid ntx_desc*}]
set apb_inputs     [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs    [get_ports {apb_rdata* apb_ready apb_slverr}]
set reset_ports    [get_ports {rst_n presetn}]
set test_ports     [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at one typical corner only, so their arcs get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
