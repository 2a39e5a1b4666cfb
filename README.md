# Acklins-DCE

Acklins-DCE is the handler DMA and put command engine of one cluster of an HPC NIC. Eight handler
cores write 64-bit commands into their own queues. The engine orders them per handler, checks them
against a table of 128 windows, cuts them into burst descriptors for the host DMA and network
transmit fabrics, tracks every command until its completion returns and posts message events back to
the handlers. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs, implemented as level `dce`.

![Routed layout, run dce](runs/layout.png)

The picture shows the routed database of run dce: eight queue SRAMs along the north edge, the window
pair at the south centre and the scoreboard pairs south-west and south-east.

The design is not signed off. It has been taken through placement, scan stitching, the clock trees,
hold repair and detailed routing; extraction, GDS and the whole sign-off run are not done yet.

## Targets against measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, placed | 1.0 ns at SS, WNS no worse than -50 ps | -7.1 ps WNS, -0.20 ns TNS | dce, 1ae31c2 (`runs/place_closure.rst`) |
| Core clock, setup, after the tree | 1.0 ns at SS | -3.4 ps WNS, -8.5 ps TNS, placement parasitics | dce, 1ae31c2 |
| Core clock, hold | FF, func and shift | -3.2 ps func, -1.3 ps shift, after legalization | dce, 1ae31c2 |
| Group trees | means within 20 ps | 529 to 543 ps, 13.9 ps apart | dce, 1ae31c2, `scripts/clock_groups.tcl` |
| Cells | at most 100,000, aim 50,000 | 60,373 at synthesis, 75,373 after hold repair | dce, 1ae31c2 |
| `TRACKER_ENTRIES` | 6 to 12, nearest 50,000 cells | 6 | `runs/synth_count.rst`, 8fd43f8 |
| Burst rate, workload run | at least 99.9% | 100.0% | `make ci`, ecd755d |
| First-burst latency | at most 10 cycles | 8 cycles | `make ci`, ecd755d |
| Mutants caught | 85% of all, 70% of control | 28 of 30, 16 of 20 | `make ci`, ecd755d |
| Global route | no overflow | 0 overflows; -189.1 ps WNS on global-route parasitics | dce, d379826 (`runs/route_first.rst`) |
| Detailed route | no violation | 0 router violations | dce, d379826 |
| Functional IR drop | 2.4% at peak | not measured | needs a routed run |
| Shift IR drop | 3% | not measured | needs a routed run |
| SLVT share of cells | at most 32% | 1.8% after hold repair | dce, 1ae31c2, `scripts/cell_shares.tcl` |
| Hold buffers | under 8% of cell area | 3.7% after func and shift repair | dce, 1ae31c2, `scripts/cell_shares.tcl` |
| Starting utilization | 54% | 54.00%, die 314.496 x 82.080 um | dce, 1ae31c2 |

## State of the work

Closed: the specification, interface and review documents under `doc/`, the RTL of every unit, the
testbench and reference model under `tb/`, the SRAM models under `sim/`, both Murphi models under
`model/` (run by `make model`), the mode constraints under `constraints/`, and the flow from
synthesis through placement, scan stitching, placement repair, the group clock trees and hold
repair in func and shift. `make ci` passes.

Open: detailed routing is clean, but timing on the routed wires is not read (global-route parasitics
gave -189 ps), and extraction, GDS and the whole sign-off run are not done (`flow/finish.tcl`,
`scripts/stream_gds.py` have not run). The figures after the tree use placement parasitics, not extracted ones. The scan
shift and four-state simulations (`scripts/scan_shift.py`, `scripts/four_state.py`) pass on the
netlist after hold repair, not yet on a routed one, and the shift IR script is not written. Every
open item stands in `signoff/pending` with its figure, and the runs are recorded in `runs/`.

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, rumur for `make model`, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

    make ci

This runs `signoff run signoff/dce.toml --only lock,design,bench,mutants`, then the flow from
synthesis through global placement and scan stitching with its checks (`check_setup` in every mode,
`check_floorplan`, and `make check-cases`, which shows `check_floorplan` rejecting a broken copy),
and `signoff run --early` on the placed database.
