# Acklins-DCE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000
cells = 100000

[limits]
# 3% of the supply at 1.25 times peak load; static drop is linear in current
ir_drop_pct = 2.4

[timing]
# Longest bound on a clock-domain crossing or asynchronous input: one core period
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Handler side, north edge
[[timing.port]]
name = "cmd_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "evt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Fabric side, south edge
[[timing.port]]
name = "dma_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ntx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB, west edge
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Peak load at the slow corner; SRAM figures are the specification's estimates
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_128x64 = 2.5

# One burst descriptor per cycle across both egress ports, on the workload run
[[goal]]
figure = "bench_burst_rate_pct"
min = 99.9

# Port beat to first burst, uncontended
[[goal]]
figure = "bench_first_burst_latency_cycles"
max = 10

# Outline at RTL freeze: 54% starting utilization of cells and SRAMs,
# core 310.176 x 77.760 um (4:1) inside a 2.16 um margin, die 314.496 x 82.080 um
[[goal]]
figure = "die_area_um2"
max = 25814
