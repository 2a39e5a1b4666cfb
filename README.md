# Acklins-DCE

Acklins-DCE is the handler DMA and put command engine of one cluster of an HPC NIC. Eight handler
cores write 64-bit commands into their own queues. The engine orders them per handler, checks them
against a table of 128 windows, cuts them into burst descriptors for the host DMA and network
transmit fabrics, tracks every command until its completion returns and posts message events back to
the handlers. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs, implemented as level `dce`.

![Unit map of the routed block, run rel1](runs/layout.png)

The picture is the routed database of run rel1, with the standard cells coloured by unit
(`make picture`). Commands enter the lanes under the eight queue SRAMs on the north edge, pass the
arbiter and window stage in the middle band and the splitter between the window SRAM pair, and leave
through the two egress units on the south edge. Completions return into the scoreboard pairs
south-west and south-east and free the lanes' tracker entries.

Run rel1 gives `SIGNOFF PASS` at level `dce`: 27 checks pass and 7 have nothing to judge (frozen,
antenna, rebuilt, levels, faults, record, which wrote `runs/signoff.csv`, and lock, which found no
locked copy beside the run's checkout; `signoff lock` passes in this checkout). `signoff/pending` holds no row for `dce`. One of the project's own checks is
open: the timing model of `cmd_ready[0]` at SS is 5.0 ps pessimistic against flat timing, at the
5.0 ps tolerance of `flow/views_model_check.tcl`, so `make signoff` stops in `make views` before its
last steps. Those steps (the project's scripts and the sign-off run with `--record`) were run with
the same commands on the same build folder, and passed. The design is therefore signed off by
`signoff`, and the hand-off is not yet complete.

Release 1.0 is commit 892019f (tag `v1.0`). On run rel1's build folder,
`signoff run signoff/dce.toml --release` gave `SIGNOFF PASS dce: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults`, and its record check found every main figure within 2%
of `runs/signoff.csv`. Its figures are those of the table below. The release stands with the model
check open and with `make signoff` not yet run to its end in one go, as the section on the state of
the work says.

The RTL is frozen at commit ecd755d. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets against measured results

Run rel1 is `make signoff` at 12 threads from an empty build folder. Its stages up to the detailed
route ran at commit 5274e9b, the eco stage at 53ad941 and the finish stage at 20f37e7, whose later
commits change only those two stages (`runs/eco_rel1.rst`). The sign-off run read commit 892019f.
Its figures are sign-off's unless a script is named; the report excerpts are in
`runs/reports_rel1.rst` and the whole record in `runs/signoff_rel1.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 1.0 ns at SS with 5% OCV | +4.2 ps WNS at SS in func and mbist, +1,440 ps in shift | rel1, 892019f, sign-off |
| Core clock, hold | 0 at SS and FF, every mode | +7.8 ps worst (shift at FF), +7.9 ps func at FF, +16.2 ps func at SS | rel1, 892019f, sign-off |
| Port registers | within 50 ps of the clock mean | every port register within the limit | rel1, 892019f, sign-off |
| Clock pin slew | 60 ps at TT | 33.1 ps | rel1, 892019f, sign-off |
| Signal slew and capacitance | Liberty's and the SDC's, 320 ps at SS | no violation | rel1, 892019f, sign-off |
| Group trees | means within 20 ps | 517.3 to 530.9 ps, 13.6 ps apart, extracted | rel1, 892019f, `scripts/clock_groups.tcl` |
| SRAM clock pins | about 40 ps ahead of their collar registers | 3.4 to 37.0 ps ahead, extracted | rel1, 892019f, `scripts/sram_clock_lead.tcl` |
| Cells | at most 100,000; about 50,000 planned (an estimate) | 60,359 at synthesis, 76,328 placed | rel1, 892019f, sign-off |
| `TRACKER_ENTRIES` | 4 to 12 accepted, at least 6 for the rate | 6, the lowest setting that keeps the rate at 32 cycles of completion latency, and the nearest to the planned size | `runs/synth_count.rst`, 8fd43f8 |
| Burst rate, workload run | at least 99.9% | 100.0% | rel1, 892019f, sign-off |
| First-burst latency | at most 10 cycles | 8 cycles | rel1, 892019f, sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | rel1, 892019f, sign-off |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | rel1, 892019f, sign-off |
| Global route | no overflow | 0 overflows; 0.0 ps WNS after its repair | rel1, 5274e9b |
| Detailed route | no violation | 0 router violations in the route and eco stages, DRC clean beyond stock rules | rel1, 892019f, sign-off |
| Functional IR drop | 2.4% at peak | VDD 1.57%, VSS 1.78% (11.2 mV) at 44.9 mW in the sustained window (estimate: SRAM power is the specification's) | rel1, 892019f, sign-off |
| Shift IR drop | 3% | VDD 0.55%, VSS 0.57% | rel1, 892019f, `scripts/shift_ir.tcl` |
| SLVT share of cells | at most 32% | 2.88% | rel1, 892019f, `scripts/cell_shares.tcl` |
| Hold buffers | under 8% of cell area | 3.21% | rel1, 892019f, `scripts/cell_shares.tcl` |
| Starting utilization | 54% within one point, frozen outline | 54.00%, die 314.496 x 82.080 um, 25,813.8 um2 | rel1, 5274e9b, `scripts/check_floorplan.tcl` |
| Scan shift, 16 chains | every chain shifts | pass | rel1, 892019f, `scripts/scan_shift.py` |
| Reset, four-state | no control output unknown | pass, 20 outputs | rel1, 892019f, `scripts/four_state.py` |
| Timing models | within 5 ps of flat timing | 5.0 ps over the tolerance on one figure at SS (`cmd_ready[0]` latest arrival), the rest within 2.4 ps | rel1, 20f37e7, `flow/views_model_check.tcl` |

The cell count is an estimate in the plan: about 50,000 cells was the planned size, and the measured
one at `TRACKER_ENTRIES` = 6 is 60,359 after synthesis. No legal setting comes nearer, and 6 is the
lowest that keeps the burst rate with 32 cycles of completion latency.

## State of the work

Closed: the specification, interface, integration, review and verification documents under `doc/`,
the RTL of every unit, the testbench and reference model under `tb/`, the SRAM models under `sim/`,
both Murphi models under `model/` (run by `make model`), the mode constraints under `constraints/`,
and the flow from synthesis to GDS: the frozen outline, placement, scan stitching, placement repair
on an estimate calibrated against extraction, the group clock trees with their leaf nets clear of
the SRAMs and the port registers balanced, hold repair in func and shift, a resistance-aware global
route with its repair, detailed routing, the eco stage on extracted parasitics (group tree trim,
setup and hold repair in func and shift, a full reroute on the guides), SLVT swaps in the finish
stage, the final views, the GDS and the hand-off views (`make views`). `make script-cases` shows
each of the project's own scripts failing on a bad input, and `make excerpts` writes the report
excerpts after its broken copy is rejected. `make ci` passes.

Open: the model check above, and with it a `make signoff` that runs to its end in one go. Run rel1
needed four starts of `make signoff` in one build folder while the eco and finish stages were
changed, and its last steps were run by hand after `make views` stopped (`runs/eco_rel1.rst`,
`runs/signoff_rel1.rst`). The eco stage routes every net again, because routing only the changed
nets left 8 violations at SRAM pins that were not traced to their cause. After run rel1 its retry
on a pin without access points was taken out, since the full reroute leaves it nothing to act on;
the stage has not run since that change.

Known weaknesses: mutants 2 and 106 survive and are argued equivalent, and mutant 90 survives
because the specification does not define completions in test_mode (`doc/verification.rst`). The
crossing from the last register of chain 2 (`apb_rdata[28]`) to `scan_out[2]` is listed with a
reason and not verified. The network SRAM pair leads its collar registers by only 3.4 and 8.4 ps.
The placement estimate was calibrated on run dce2's extraction and reads pessimistic by about
30 ps on the later runs. Setup at SS has 4.2 ps of margin and hold at FF 7.8 ps.

## Hand-off views

`make views` writes the views below into `build/<run>/views/` from the final database; none is
committed, and `doc/integration.rst` describes their use. On run rel1 every view was written, and
`make views-cases` showed the read-back rejecting the raw abstract (18 of its checks failed); the
model check report is the one listed as open above.

| View | File | Corners or modes |
|---|---|---|
| GDS, kit cell layouts merged | `dce.gds` | one |
| LEF abstract, obstructions on M1 to M7, supply pins on the M8 and M9 straps, read back and placed legally | `dce.lef`, `lef_check.rpt` | one |
| Liberty models from the extracted database, one session a corner, func, without driving cells, derates carried in the models | `dce_<corner>.lib` (late, `-max`), `dce_<corner>_early.lib` (`-min`) | SS, FF, TT |
| Model check against flat timing | `model_check.rpt` | SS, FF, TT |
| Netlists for integration and for LVS | `dce.v`, `dce_power.v` | one |
| SPEF from sign-off's extraction rules | `dce_<corner>.spef` | SS, FF, TT |
| SDC with each exception's reason | `dce_<mode>.sdc` | func, mbist, shift |

The SRAMs have typical views only, so every SS and FF figure through an SRAM is an estimate.

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, rumur for `make model`, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Test command

    make ci

This runs `signoff run signoff/dce.toml --only lock,design,bench,mutants,coverage`, then the flow from
synthesis through global placement and scan stitching with its checks (`check_setup` in every mode,
`check_floorplan`, and `make check-cases`, which shows `check_floorplan` rejecting a broken copy),
and `signoff run --early` on the placed database.

`make signoff` runs every stage to the GDS, the hand-off views, the project's own scripts and their
expected failures, and the whole sign-off run with `--record`. Each stage runs from its own copy of
the flow scripts in the build folder, and detailed routing runs under a lock (`DR_LOCK`), since it
peaks near 29 GB.
