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
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist_sim  # noqa: E402

GROUPS = 4
CHAINS = 16
PERIOD_NS = 10.0
SLOT_NS = 2.5


def fail(text):
    netlist_sim.fail("SCAN", text)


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
    # Shift mode: test pins high, resets inactive, functional inputs low.
    connections = []
    for direction, bare, port in netlist_sim.input_ports(netlist):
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


def bench(lengths, cycles, seed, connections):
    rng = random.Random(seed)
    bits = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    lines.append("  reg [15:0] scan_in;")
    lines.append("  wire [15:0] scan_out;")
    lines.append("  reg [3:0] scan_clk;")
    lines.append("  integer errors;")
    lines.append("  dce dut (")
    lines.append(netlist_sim.port_list(connections))
    lines.append("  );")
    for group in range(GROUPS):
        lines.append("  initial begin")
        lines.append("    scan_clk[%d] = 1'b0;" % group)
        lines.append("    #%.2f;" % (group * SLOT_NS))
        lines.append("    forever begin scan_clk[%d] = 1'b1; #1.25; scan_clk[%d] = 1'b0; #8.75; end" % (group, group))
        lines.append("  end")
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    lines.append("    scan_in = 16'd0;")

    # Each chain's input is set 5 ns before its group's rising edge, and its
    # output is read 0.5 ns before the next one. Each SDFH stage inverts.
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
    testbench = workdir / "scan_tb.v"
    testbench.write_text(bench(lengths, max(lengths) + 40, 7, port_connections(netlist)))
    netlist_sim.run("SCAN", workdir, netlist, testbench, "scan_tb")
    print("chain lengths " + " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
