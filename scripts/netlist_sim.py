# ============================================================================
# netlist_sim.py : kit cell models and port list for netlist simulations
# ============================================================================

import pathlib
import re
import subprocess
import sys

PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]


def fail(tag, text):
    print(tag + " FAIL " + text)
    sys.exit(1)


def input_ports(netlist):
    """Each input and output bit of the netlist's top, with its escaped name."""
    text = netlist.read_text()
    header = text[text.index("module dce"):]
    ports = []
    for direction, name in re.findall(r"^\s*(input|output)\s+(\\?\S+)\s*;", header[:header.index("endmodule")], re.M):
        bare = name.lstrip("\\")
        port = name + " " if name.startswith("\\") else name
        ports.append((direction, bare, port))
    return ports


def cell_models(workdir):
    # The kit models only the RVT flavour, so the LVT and SLVT cells are
    # run-time copies under their own names.
    paths = []
    for name in MODELS:
        text = (PLATFORM / name).read_text()
        for flavour in ("R", "L", "SL"):
            target = workdir / name.replace("RVT", flavour + "VT_copy")
            copy = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
            if flavour != "R":
                copy = re.sub(r"^primitive\b.*?^endprimitive", "", copy, flags=re.S | re.M)
            target.write_text(copy)
            paths.append(target)
    return paths


def run(tag, workdir, netlist, testbench, top):
    sources = cell_models(workdir) + [pathlib.Path("sim/sram_fault_pkg.sv"), pathlib.Path("sim/fakeregfile_128x64.sv"),
                                      pathlib.Path("sim/fakeram7_128x64.sv"), netlist, testbench]
    binary = workdir / (top + ".vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(path) for path in sources],
                           capture_output=True, text=True)
    if build.returncode != 0:
        fail(tag, "iverilog could not build the simulation:\n" + build.stderr[-3000:])
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    print(result.stdout[-3000:])
    if result.returncode != 0 or (tag + " PASS") not in result.stdout:
        fail(tag, "simulation did not pass")
