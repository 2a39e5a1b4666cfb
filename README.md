# Acklins-DCE

Acklins-DCE is the handler DMA and put command engine of one cluster of an HPC NIC. Eight handler
cores write 64-bit commands into their own queues; the engine orders them per handler, checks them
against a table of 128 windows, cuts them into burst descriptors for the host DMA and network
transmit fabrics, tracks every command until its completion returns and posts message events back to
the handlers. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs, implemented as level `dce`.

No layout exists yet, so this page carries no layout picture. The design is not signed off.

## Targets against measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup and hold | 1.0 ns, SS setup, SS and FF hold | not measured | no placed run |
| Cells | at most 100,000, aim 50,000 | not measured | RTL incomplete |
| Functional IR drop | 2.4% at peak | not measured | |
| Shift IR drop | 3% | not measured | |
| Burst rate, workload run | at least 99.9% | not measured | bench not run on the RTL |
| First-burst latency | at most 10 cycles | not measured | bench not run on the RTL |
| SLVT share of cells | at most 32% | not measured | |
| Hold buffers | under 8% of cell area | not measured | |
| Starting utilization | 54% | not measured on the design | |

## State of the work

Written: the specification, interface and review documents under `doc/`, the mode constraints under
`constraints/`, the flow scripts under `flow/` (synthesis to placement repair), the sign-off
configuration, the testbench and reference model under `tb/`, the SRAM models under `sim/`, and the
RTL of every unit except `dce_lane`, `dce_window` and `dce_scoreboard`. The top `rtl/dce.sv` names
those three units, so the design does not build yet. The tracker model `model/tracker.m` exists and
has not finished a run; `model/messages.m` is not written. Open items stand in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, rumur for `make model`, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

    make ci

This runs `signoff run signoff/dce.toml --only lock,design,bench`.
