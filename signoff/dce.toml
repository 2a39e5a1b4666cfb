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
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/sram_fault_pkg.sv", "sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/sram_fault_pkg.sv", "sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Power, bump points over a 300 x 75 um die
# ----------------------------------------------------------------------------
[power]
sources.VDD = [["M9", 25.0, 12.5], ["M9", 125.0, 12.5], ["M9", 225.0, 12.5], ["M9", 75.0, 62.5], ["M9", 175.0, 62.5], ["M9", 275.0, 62.5]]
sources.VSS = [["M9", 75.0, 12.5], ["M9", 175.0, 12.5], ["M9", 275.0, 12.5], ["M9", 25.0, 62.5], ["M9", 125.0, 62.5], ["M9", 225.0, 62.5]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and chains are stitched after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Test mode bypasses both synchronizers to their pins, so the reset scheme holds in func only.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, sampled by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request"]
reason = "APB request to the core domain, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge"]
reason = "core acknowledge back to the APB domain, four-phase handshake"
