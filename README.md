# Acklins-DCE

Acklins-DCE is the handler DMA and put command engine of one cluster of an HPC NIC. Eight handler
cores write 64-bit commands into their own queues. The engine orders them per handler, checks them
against a table of 128 windows, cuts them into burst descriptors for the host DMA and network
transmit fabrics, tracks every command until its completion returns and posts message events back to
the handlers. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs, implemented as level `dce`.

![Routed layout, run dce2](runs/layout.png)

The picture shows the routed database of run dce2: eight queue SRAMs along the north edge, the window
pair at the south centre and the scoreboard pairs south-west and south-east.

The design is not signed off. Run dce2 has been taken to GDS and through a whole sign-off run in
every mode (`runs/signoff.csv`, `runs/signoff_dce2.rst`), which ended SIGNOFF FAIL with 24 checks
passed and setup, hold, clock tree, slew and IR drop misses. Each miss stands in `signoff/pending`
with its figure.

The RTL is frozen at commit ecd755d. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets against measured results

Run dce2 is the flow of commit 604c752 from placement repair on, with the detailed route restarted
from the route stage's own global-route checkpoint and the final views written by `flow/finish.tcl`
from the detailed route. Its figures are sign-off's unless a script is named. Since then placement
repair buffers the shift clock pins and the route stage repairs their nets with case analysis
lifted; no run has used those two changes yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 1.0 ns at SS with 5% OCV | -72.6 ps WNS, 116 endpoints, -1.87 ns TNS | dce2, sign-off |
| Core clock, hold | FF and SS, func and shift | -5.9 ps func (3 endpoints), -9.3 ps shift (4 endpoints), both at FF | dce2, sign-off |
| Port registers | within 50 ps of the clock mean | up to 61.7 ps, 86 of 878 | dce2, sign-off |
| Clock pin slew | 60 ps at TT | 105 ps, 94 of 14,634 pins | dce2, sign-off |
| Group trees | means within 20 ps | 526 to 545 ps, 18.9 ps apart, extracted | dce2, `scripts/clock_groups.tcl` |
| SRAM clock pins | about 40 ps ahead of their collar registers | 12.4 to 50.6 ps ahead, 32.3 ps on average, extracted | dce2, `scripts/sram_clock_lead.tcl` |
| Cells | at most 100,000, aim 50,000 | 60,359 at synthesis, 75,406 placed | dce2, sign-off |
| `TRACKER_ENTRIES` | 6 to 12, nearest 50,000 cells | 6 | `runs/synth_count.rst`, 8fd43f8 |
| Burst rate, workload run | at least 99.9% | 100.0% | dce2, sign-off |
| First-burst latency | at most 10 cycles | 8 cycles | dce2, sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | dce2, sign-off |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | dce2, sign-off |
| Global route | no overflow | 0 overflows; -74.2 ps WNS after its repair | dce2, 604c752 |
| Detailed route | no violation | 0 router violations, DRC clean beyond stock rules | dce2, sign-off |
| Functional IR drop | 2.4% at peak | VDD 2.37%, VSS 3.63% at 43.4 mW, SRAMs from the run-time views | dce2, sign-off (`--only power,ir`) |
| Shift IR drop | 3% | VDD 0.72%, VSS 0.71% | dce2, `scripts/shift_ir.tcl` |
| SLVT share of cells | at most 32% | 2.37% | dce2, `scripts/cell_shares.tcl` |
| Hold buffers | under 8% of cell area | 3.51% | dce2, `scripts/cell_shares.tcl` |
| Starting utilization | 54% | 54.00%, die 314.496 x 82.080 um, 25,813.8 um2 | dce2, `scripts/check_floorplan.tcl` |

## State of the work

Closed: the specification, interface, integration, review and verification documents under `doc/`,
the RTL of every unit, the testbench and reference model under `tb/`, the SRAM models under `sim/`,
both Murphi models under `model/` (run by `make model`), the mode constraints under `constraints/`,
and the flow from synthesis to GDS: placement, scan stitching, placement repair, the group clock
trees, hold repair in func and shift, routing with a repair on global-route parasitics, the final
views and the GDS. On the final netlist of dce2 the scan shift simulation passes on all 16 chains and the four-state simulation finds no unknown control output
after reset; sign-off runs the bench, BIST included, on both netlists. `make script-cases` shows
each of the project's own scripts failing on a bad input. `make ci` passes.

Open: the misses in `signoff/pending`. The eco stage (`make eco`, outside the chain to the GDS)
repaired dce2 on its extracted parasitics to +10.4 ps setup and +10.0 ps hold, but its router run
does not complete: the first attempt was killed when the machine ran out of memory beside a
sign-off run, and the second found 2.8 million violations in its first pass and crashed after a
connectivity error on net pclk. No database of it has been signed off. Functional IR drop on VSS
needs a stronger grid or more feed points, which means a new power grid stage and a full run.
`make signoff` has not yet run from a clean checkout in one go; the stages of dce2 ran as the run
table records.

Known weaknesses: mutants 2 and 106 survive and are argued equivalent, and mutant 90 survives
because the specification does not define completions in test_mode (`doc/verification.rst`). The
crossing from the last register of chain 2 (`apb_rdata[28]`) to `scan_out[2]` is listed with a
reason and not verified. `make` rebuilds a stage when the content of its scripts changes; the
flow settings in `flow/config.tcl` feed every stage from synthesis on.

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, rumur for `make model`, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

    make ci

This runs `signoff run signoff/dce.toml --only lock,design,bench,mutants,coverage`, then the flow from
synthesis through global placement and scan stitching with its checks (`check_setup` in every mode,
`check_floorplan`, and `make check-cases`, which shows `check_floorplan` rejecting a broken copy),
and `signoff run --early` on the placed database.
