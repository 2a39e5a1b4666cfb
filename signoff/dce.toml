# ============================================================================
# dce.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/dce.limits.toml"
design  = "design.json"

[files]
synth = "build/dce/synth.v"
odb   = "build/dce/final.odb"
gds   = "build/dce/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# SRAMs, kit views with own models
# ----------------------------------------------------------------------------
# The kit's views carry placeholder internal power, so each SRAM is read from
# the flow's run-time copy without it and counts its specified estimate alone.
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/kit/lib/fakeregfile_128x64.lib"
model = ["sim/sram_fault_pkg.sv", "sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
lib   = "build/kit/lib/fakeram7_128x64.lib"
model = ["sim/sram_fault_pkg.sv", "sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Power, bump feeds over the 314.496 x 82.080 um die
# ----------------------------------------------------------------------------
# The M9 points under each 16 um pad, as the pdn stage writes them to power_sources.toml.
# The power window is the workload's sustained section at peak load.
[power]
from_ns = "sustained_from_ns"
to_ns   = "sustained_to_ns"
sources.VDD = [["M9", 39.160, 8.840], ["M9", 39.160, 10.440], ["M9", 39.160, 12.040], ["M9", 39.160, 13.640], ["M9", 39.160, 15.240], ["M9", 39.160, 16.840], ["M9", 39.160, 18.440], ["M9", 39.160, 20.040], ["M9", 39.160, 21.640], ["M9", 39.160, 23.240], ["M9", 29.160, 8.840], ["M9", 29.160, 10.440], ["M9", 29.160, 12.040], ["M9", 29.160, 13.640], ["M9", 29.160, 15.240], ["M9", 29.160, 16.840], ["M9", 29.160, 18.440], ["M9", 29.160, 20.040], ["M9", 29.160, 21.640], ["M9", 29.160, 23.240], ["M9", 139.160, 8.840], ["M9", 139.160, 10.440], ["M9", 139.160, 12.040], ["M9", 139.160, 13.640], ["M9", 139.160, 15.240], ["M9", 139.160, 16.840], ["M9", 139.160, 18.440], ["M9", 139.160, 20.040], ["M9", 139.160, 21.640], ["M9", 139.160, 23.240], ["M9", 129.160, 8.840], ["M9", 129.160, 10.440], ["M9", 129.160, 12.040], ["M9", 129.160, 13.640], ["M9", 129.160, 15.240], ["M9", 129.160, 16.840], ["M9", 129.160, 18.440], ["M9", 129.160, 20.040], ["M9", 129.160, 21.640], ["M9", 129.160, 23.240], ["M9", 239.160, 8.840], ["M9", 239.160, 10.440], ["M9", 239.160, 12.040], ["M9", 239.160, 13.640], ["M9", 239.160, 15.240], ["M9", 239.160, 16.840], ["M9", 239.160, 18.440], ["M9", 239.160, 20.040], ["M9", 239.160, 21.640], ["M9", 239.160, 23.240], ["M9", 229.160, 8.840], ["M9", 229.160, 10.440], ["M9", 229.160, 12.040], ["M9", 229.160, 13.640], ["M9", 229.160, 15.240], ["M9", 229.160, 16.840], ["M9", 229.160, 18.440], ["M9", 229.160, 20.040], ["M9", 229.160, 21.640], ["M9", 229.160, 23.240], ["M9", 89.160, 58.840], ["M9", 89.160, 60.440], ["M9", 89.160, 62.040], ["M9", 89.160, 63.640], ["M9", 89.160, 65.240], ["M9", 89.160, 66.840], ["M9", 89.160, 68.440], ["M9", 89.160, 70.040], ["M9", 89.160, 71.640], ["M9", 89.160, 73.240], ["M9", 79.160, 58.840], ["M9", 79.160, 60.440], ["M9", 79.160, 62.040], ["M9", 79.160, 63.640], ["M9", 79.160, 65.240], ["M9", 79.160, 66.840], ["M9", 79.160, 68.440], ["M9", 79.160, 70.040], ["M9", 79.160, 71.640], ["M9", 79.160, 73.240], ["M9", 189.160, 58.840], ["M9", 189.160, 60.440], ["M9", 189.160, 62.040], ["M9", 189.160, 63.640], ["M9", 189.160, 65.240], ["M9", 189.160, 66.840], ["M9", 189.160, 68.440], ["M9", 189.160, 70.040], ["M9", 189.160, 71.640], ["M9", 189.160, 73.240], ["M9", 179.160, 58.840], ["M9", 179.160, 60.440], ["M9", 179.160, 62.040], ["M9", 179.160, 63.640], ["M9", 179.160, 65.240], ["M9", 179.160, 66.840], ["M9", 179.160, 68.440], ["M9", 179.160, 70.040], ["M9", 179.160, 71.640], ["M9", 179.160, 73.240], ["M9", 289.160, 58.840], ["M9", 289.160, 60.440], ["M9", 289.160, 62.040], ["M9", 289.160, 63.640], ["M9", 289.160, 65.240], ["M9", 289.160, 66.840], ["M9", 289.160, 68.440], ["M9", 289.160, 70.040], ["M9", 289.160, 71.640], ["M9", 289.160, 73.240], ["M9", 279.160, 58.840], ["M9", 279.160, 60.440], ["M9", 279.160, 62.040], ["M9", 279.160, 63.640], ["M9", 279.160, 65.240], ["M9", 279.160, 66.840], ["M9", 279.160, 68.440], ["M9", 279.160, 70.040], ["M9", 279.160, 71.640], ["M9", 279.160, 73.240]]
sources.VSS = [["M9", 84.160, 8.840], ["M9", 84.160, 10.440], ["M9", 84.160, 12.040], ["M9", 84.160, 13.640], ["M9", 84.160, 15.240], ["M9", 84.160, 16.840], ["M9", 84.160, 18.440], ["M9", 84.160, 20.040], ["M9", 84.160, 21.640], ["M9", 84.160, 23.240], ["M9", 74.160, 8.840], ["M9", 74.160, 10.440], ["M9", 74.160, 12.040], ["M9", 74.160, 13.640], ["M9", 74.160, 15.240], ["M9", 74.160, 16.840], ["M9", 74.160, 18.440], ["M9", 74.160, 20.040], ["M9", 74.160, 21.640], ["M9", 74.160, 23.240], ["M9", 184.160, 8.840], ["M9", 184.160, 10.440], ["M9", 184.160, 12.040], ["M9", 184.160, 13.640], ["M9", 184.160, 15.240], ["M9", 184.160, 16.840], ["M9", 184.160, 18.440], ["M9", 184.160, 20.040], ["M9", 184.160, 21.640], ["M9", 184.160, 23.240], ["M9", 174.160, 8.840], ["M9", 174.160, 10.440], ["M9", 174.160, 12.040], ["M9", 174.160, 13.640], ["M9", 174.160, 15.240], ["M9", 174.160, 16.840], ["M9", 174.160, 18.440], ["M9", 174.160, 20.040], ["M9", 174.160, 21.640], ["M9", 174.160, 23.240], ["M9", 284.160, 8.840], ["M9", 284.160, 10.440], ["M9", 284.160, 12.040], ["M9", 284.160, 13.640], ["M9", 284.160, 15.240], ["M9", 284.160, 16.840], ["M9", 284.160, 18.440], ["M9", 284.160, 20.040], ["M9", 284.160, 21.640], ["M9", 284.160, 23.240], ["M9", 274.160, 8.840], ["M9", 274.160, 10.440], ["M9", 274.160, 12.040], ["M9", 274.160, 13.640], ["M9", 274.160, 15.240], ["M9", 274.160, 16.840], ["M9", 274.160, 18.440], ["M9", 274.160, 20.040], ["M9", 274.160, 21.640], ["M9", 274.160, 23.240], ["M9", 34.160, 58.840], ["M9", 34.160, 60.440], ["M9", 34.160, 62.040], ["M9", 34.160, 63.640], ["M9", 34.160, 65.240], ["M9", 34.160, 66.840], ["M9", 34.160, 68.440], ["M9", 34.160, 70.040], ["M9", 34.160, 71.640], ["M9", 34.160, 73.240], ["M9", 24.160, 58.840], ["M9", 24.160, 60.440], ["M9", 24.160, 62.040], ["M9", 24.160, 63.640], ["M9", 24.160, 65.240], ["M9", 24.160, 66.840], ["M9", 24.160, 68.440], ["M9", 24.160, 70.040], ["M9", 24.160, 71.640], ["M9", 24.160, 73.240], ["M9", 134.160, 58.840], ["M9", 134.160, 60.440], ["M9", 134.160, 62.040], ["M9", 134.160, 63.640], ["M9", 134.160, 65.240], ["M9", 134.160, 66.840], ["M9", 134.160, 68.440], ["M9", 134.160, 70.040], ["M9", 134.160, 71.640], ["M9", 134.160, 73.240], ["M9", 124.160, 58.840], ["M9", 124.160, 60.440], ["M9", 124.160, 62.040], ["M9", 124.160, 63.640], ["M9", 124.160, 65.240], ["M9", 124.160, 66.840], ["M9", 124.160, 68.440], ["M9", 124.160, 70.040], ["M9", 124.160, 71.640], ["M9", 124.160, 73.240], ["M9", 234.160, 58.840], ["M9", 234.160, 60.440], ["M9", 234.160, 62.040], ["M9", 234.160, 63.640], ["M9", 234.160, 65.240], ["M9", 234.160, 66.840], ["M9", 234.160, 68.440], ["M9", 234.160, 70.040], ["M9", 234.160, 71.640], ["M9", 234.160, 73.240], ["M9", 224.160, 58.840], ["M9", 224.160, 60.440], ["M9", 224.160, 62.040], ["M9", 224.160, 63.640], ["M9", 224.160, 65.240], ["M9", 224.160, 66.840], ["M9", 224.160, 68.440], ["M9", 224.160, 70.040], ["M9", 224.160, 71.640], ["M9", 224.160, 73.240]]

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------
# Clock and reset pins take the same driver as the data pins.
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# The chains are idle outside shift, so the scan pins are timed against clk
# with a 200 ps outside budget there, and in shift against their group clock.
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.2]
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
load_ff   = 5

# In shift the functional pins are timed on the scan pins' 4 ns tester budget.
[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "evt_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
load_ff   = 5

[[timing.port]]
name      = "dma_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ntx_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and chains are stitched after synthesis"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
# Descriptor bits 127:102 are defined as zero on both egress ports.
[[allow]]
what   = "constant_output"
names  = ["dma_desc[102]", "dma_desc[103]", "dma_desc[104]", "dma_desc[105]", "dma_desc[106]", "dma_desc[107]", "dma_desc[108]", "dma_desc[109]", "dma_desc[110]", "dma_desc[111]", "dma_desc[112]", "dma_desc[113]", "dma_desc[114]", "dma_desc[115]", "dma_desc[116]", "dma_desc[117]", "dma_desc[118]", "dma_desc[119]", "dma_desc[120]", "dma_desc[121]", "dma_desc[122]", "dma_desc[123]", "dma_desc[124]", "dma_desc[125]", "dma_desc[126]", "dma_desc[127]", "ntx_desc[102]", "ntx_desc[103]", "ntx_desc[104]", "ntx_desc[105]", "ntx_desc[106]", "ntx_desc[107]", "ntx_desc[108]", "ntx_desc[109]", "ntx_desc[110]", "ntx_desc[111]", "ntx_desc[112]", "ntx_desc[113]", "ntx_desc[114]", "ntx_desc[115]", "ntx_desc[116]", "ntx_desc[117]", "ntx_desc[118]", "ntx_desc[119]", "ntx_desc[120]", "ntx_desc[121]", "ntx_desc[122]", "ntx_desc[123]", "ntx_desc[124]", "ntx_desc[125]", "ntx_desc[126]", "ntx_desc[127]"]
reason = "descriptor bits 127:102 are zero by the interface definition"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Test mode bypasses both synchronizers to their pins, so the reset scheme
# holds in the modes with test_mode at 0.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, sampled by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["request"]
reason = "APB request to the core domain, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["acknowledge"]
reason = "core acknowledge back to the APB domain, four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["request_write", "request_wdata", "request_address", "request_index", "u_apb.window_data*"]
reason = "held by the APB side from request until acknowledge; the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["response_word0", "u_apb.response_word1", "response_window", "response_error", "response_rdata"]
reason = "held by the core side from acknowledge until request falls, through a core reset too; the APB side loads them on the synchronized acknowledge"
