#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain of a netlist
# ============================================================================
"""Shift random data through all 16 chains in Icarus, each group on its own
staggered clock, and check every bit at every scan output.

Usage: scan_shift.py NETLIST CHAINS WORKDIR
CHAINS is the chain listing that the stitch stage writes (chain, flop).
"""

import collections
import pathlib
import random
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
GROUPS = 4
CHAINS = 16
PERIOD_NS = 10.0
SLOT_NS = 2.5


def fail(text):
    print("SCAN FAIL " + text)
    sys.exit(1)


def chain_lengths(listing):
    counts = collections.Counter()
    for line in listing.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            fail("unparsed chain listing line: " + line)
        counts[int(fields[0])] += 1
    if sorted(counts) != list(range(CHAINS)):
        fail("the listing does not hold chains 0 to 15")
    return [counts[chain] for chain in range(CHAINS)]


def port_connections(netlist):
    # The netlist has one port per bit, with escaped names such as \\scan_in[3].
    text = netlist.read_text()
    header = text[text.index("module dce"):]
    connections = []
    for direction, name in re.findall(r"^\s*(input|output)\s+(\\?\S+)\s*;", header[:header.index("endmodule")], re.M):
        bare = name.lstrip("\\")
        port = name + " " if name.startswith("\\") else name
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", bare)
        if direction == "output":
            if bit and bit.group(1) == "scan_out":
                connections.append((port, "scan_out[%s]" % bit.group(2)))
            continue
        if bit and bit.group(1) == "scan_in":
            signal = "scan_in[%s]" % bit.group(2)
        elif re.fullmatch(r"scan_clk\d", bare):
            signal = "scan_clk[%s]" % bare[-1]
        elif bare in ("test_mode", "scan_en", "rst_n", "presetn"):
            signal = "1'b1"
        else:
            signal = "1'b0"
        connections.append((port, signal))
    if len([port for port, _ in connections if "scan_in" in port]) != CHAINS:
        fail("the netlist does not have 16 scan inputs")
    return connections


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


def bench(lengths, cycles, seed, connections):
    rng = random.Random(seed)
    bits = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    lines.append("  reg [15:0] scan_in;")
    lines.append("  wire [15:0] scan_out;")
    lines.append("  reg [3:0] scan_clk;")
    lines.append("  integer errors;")
    lines.append("  dce dut (")
    lines.append(",\n".join("    .%s (%s)" % (port, signal) for port, signal in connections))
    lines.append("  );")
    for group in range(GROUPS):
        rise = group * SLOT_NS
        lines.append("  initial begin")
        lines.append("    scan_clk[%d] = 1'b0;" % group)
        lines.append("    #%.2f;" % rise)
        lines.append("    forever begin scan_clk[%d] = 1'b1; #1.25; scan_clk[%d] = 1'b0; #8.75; end" % (group, group))
        lines.append("  end")
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    lines.append("    scan_in = 16'd0;")
    # Each chain's input is set 5 ns before its group's rising edge, and its
    # output is read 0.5 ns before the next one. Events are issued in time order.
    events = []
    for cycle in range(cycles):
        base = cycle * PERIOD_NS
        for group in range(GROUPS):
            drive = max(0.0, base + group * SLOT_NS - 5.0)
            sample = base + group * SLOT_NS - 0.5
            for part in range(4):
                chain = 4 * group + part
                length = lengths[chain]
                events.append((drive, 0, "scan_in[%d] = 1'b%d;" % (chain, bits[chain][cycle])))
                if cycle >= length + 1:
                    expected = bits[chain][cycle - length] ^ (length % 2)
                    events.append((sample, 1, "if (scan_out[%d] !== 1'b%d) begin errors = errors + 1;"
                                   " if (errors < 20) $display(\"chain %d cycle %d: %%b, expected %d\", scan_out[%d]); end"
                                   % (chain, expected, chain, cycle, expected, chain)))
    now = 0.0
    for time, _, statement in sorted(events, key=lambda event: (event[0], event[1])):
        if time > now:
            lines.append("    #%.2f;" % (time - now))
            now = time
        lines.append("    " + statement)
    lines.append("    if (errors == 0) $display(\"SCAN PASS\");")
    lines.append("    else $display(\"SCAN FAIL %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_shift.py NETLIST CHAINS WORKDIR")
    netlist, listing, workdir = (pathlib.Path(argument) for argument in sys.argv[1:])
    workdir.mkdir(parents=True, exist_ok=True)
    lengths = chain_lengths(listing)
    cycles = max(lengths) + 40
    testbench = workdir / "scan_tb.v"
    testbench.write_text(bench(lengths, cycles, 7, port_connections(netlist)))
    sources = cell_models(workdir) + [pathlib.Path("sim/sram_fault_pkg.sv"), pathlib.Path("sim/fakeregfile_128x64.sv"),
                                      pathlib.Path("sim/fakeram7_128x64.sv"), netlist, testbench]
    binary = workdir / "scan_sim"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_tb"] + [str(path) for path in sources],
                           capture_output=True, text=True)
    if build.returncode != 0:
        fail("iverilog could not build the simulation:\n" + build.stderr[-3000:])
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    print(run.stdout[-3000:])
    if run.returncode != 0 or "SCAN PASS" not in run.stdout:
        fail("shift simulation did not pass")
    print("chain lengths " + " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
