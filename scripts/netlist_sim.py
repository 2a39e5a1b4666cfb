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
    """Each input and output bit of the netlist's top, as (direction, bit name, port name)."""
    text = netlist.read_text()
    header = text[text.index("module dce"):]
    ports = []
    declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+)\s*;",
                              header[:header.index("endmodule")], re.M)
    if not declarations:
        fail("netlist", "no port declarations in module dce of " + str(netlist))
    for direction, msb, lsb, name in declarations:
        bare = name.lstrip("\\")
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports.append((direction, "%s[%d]" % (bare, bit), "%s[%d]" % (name, bit)))
        else:
            port = name + " " if name.startswith("\\") else name
            ports.append((direction, bare, port))
    return ports


def port_list(connections):
    """Named port connections of the netlist's top; bus bits are joined msb first."""
    buses = {}
    order = []
    for port, signal in connections:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        key = bit.group(1) if bit else port
        if key not in buses:
            buses[key] = {}
            order.append(key)
        buses[key][int(bit.group(2)) if bit else None] = signal
    lines = []
    for key in order:
        bits = buses[key]
        if None in bits:
            lines.append("    .%s (%s)" % (key, bits[None]))
        else:
            signals = [bits[index] for index in sorted(bits, reverse=True)]
            if sorted(bits) != list(range(len(bits))):
                fail("netlist", "bus %s has gaps" % key)
            lines.append("    .%s ({%s})" % (key, ", ".join(signals)))
    return ",\n".join(lines)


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
