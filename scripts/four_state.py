#!/usr/bin/env python3
# ============================================================================
# four_state.py : control outputs known after reset, netlist in Icarus
# ============================================================================
"""Start every flop and memory of the netlist unknown, hold both resets for
eight core cycles, release them, and check that no control output is X or Z
in the 200 core cycles that follow.

Usage: four_state.py NETLIST WORKDIR
"""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist_sim  # noqa: E402

CONTROLS = ("cmd_ready", "evt_valid", "dma_valid", "ntx_valid", "apb_ready", "apb_slverr")


def bench(netlist):
    lines = ["`timescale 1ns/1ps", "module reset_tb;"]
    lines.append("  reg clk, pclk, rst_n, presetn;")
    lines.append("  integer errors, cycle;")
    watched = []
    connections = []
    for direction, bare, port in netlist_sim.input_ports(netlist):
        name = re.sub(r"\W", "_", bare)
        base = re.sub(r"\[\d+\]$", "", bare)
        if direction == "output":
            if base in CONTROLS:
                lines.append("  wire %s;" % name)
                connections.append((port, name))
                watched.append((bare, name))
            continue
        if bare in ("clk", "pclk", "rst_n", "presetn"):
            connections.append((port, bare))
        else:
            connections.append((port, "1'b0"))
    lines.append("  dce dut (")
    lines.append(netlist_sim.port_list(connections))
    lines.append("  );")
    lines.append("  initial begin clk = 1'b0; forever #0.5 clk = ~clk; end")
    lines.append("  initial begin pclk = 1'b0; forever #5 pclk = ~pclk; end")
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    lines.append("    rst_n = 1'b0;")
    lines.append("    presetn = 1'b0;")
    lines.append("    repeat (8) @(posedge pclk);")
    lines.append("    rst_n = 1'b1;")
    lines.append("    presetn = 1'b1;")
    lines.append("    repeat (4) @(posedge pclk);")
    lines.append("    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    for bare, name in watched:
        lines.append("      if ((^%s) === 1'bx) begin errors = errors + 1;"
                     " if (errors < 20) $display(\"%s unknown at cycle %%0d\", cycle); end" % (name, bare))
    lines.append("    end")
    lines.append("    if (errors == 0) $display(\"RESET PASS %d control outputs known\");" % len(watched))
    lines.append("    else $display(\"RESET FAIL %0d unknown samples\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    if len(watched) < 20:
        netlist_sim.fail("RESET", "only %d control outputs found in the netlist" % len(watched))
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        netlist_sim.fail("RESET", "usage: four_state.py NETLIST WORKDIR")
    netlist, workdir = (pathlib.Path(argument) for argument in sys.argv[1:])
    workdir.mkdir(parents=True, exist_ok=True)
    testbench = workdir / "reset_tb.v"
    testbench.write_text(bench(netlist))
    netlist_sim.run("RESET", workdir, netlist, testbench, "reset_tb")


if __name__ == "__main__":
    main()
