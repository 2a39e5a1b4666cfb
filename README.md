# Acklins-DCE

Acklins-DCE is the handler DMA and put command engine of one cluster of an HPC NIC. Eight handler
cores write 64-bit commands into their own queues. The engine orders them per handler, checks them
against a table of 128 windows, cuts them into burst descriptors for the host DMA and network
transmit fabrics, tracks every command until its completion returns and posts message events back to
the handlers. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs, implemented as level `dce`.

![Unit map of the routed block, run rel6](runs/layout.png)

The picture is the routed database of run rel6 (release 1.3), with the standard cells coloured by
unit and a white square at the centre of each of the 153 spare groups (`make picture`). Commands
enter the lanes under the eight queue SRAMs on the north edge, pass the arbiter and window stage in
the middle band and the splitter between the window SRAM pair, and leave through the two egress
units on the south edge. Completions return into the scoreboard pairs south-west and south-east and
free the lanes' tracker entries.

The block carries spare cells for metal-only fixes, since four copies of it go on the chip: 153
groups of 12 RVT cells (two inverters, two NAND2, two NOR2, a buffer, an AOI22, an OAI22, an XOR2, a
scan flop and the tie cell that holds every input), fixed and dont_touch, placed by the spares stage
after placement repair and ahead of the clock tree. On run rel6 they take 220.8 um2, 1.79% of the
logic cell area, and no cell lies more than 20.80 um (Manhattan) from the centre of a complete
group, against a limit of 30 um (`scripts/check_spares.tcl`). The specification's floorplan section
gives the groups, their regions and the rule by which a fix uses them.

## Releases

Release 1.3 is commit 8169c76 (tag `v1.3`), the block with the four RTL repairs described below.
Run rel6 (`runs/signoff_rel6.rst`) is `make signoff NUM_THREADS=12` in a fresh clone of 5d0e47c,
placed beside the locked limits, on an empty build folder. It ran every stage to the GDS, every
hand-off view with its model check and the project's scripts with their expected failures in 3 h
19 min, and its sign-off run failed `crossings` alone, on the waiver for chain 2's end on
`apb_rdata[28]`, which no longer matched anything once the chains were stitched on the repaired RTL.
Commit 8169c76 drops that waiver and changes no stage input: at 8169c76 all 48 content sums of the
stage inputs matched the clone's files. `make signoff` was started again in the same clone and
build folder, ran no stage, and ran the scripts and the sign-off run again: `SIGNOFF PASS dce: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with the lock check
comparing the locked limits. Its record equals the one committed at 8169c76. `signoff run
signoff/dce.toml --release` on its build folder at 8169c76 gave `SIGNOFF PASS dce: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, its record check passing 27 of 27 items.
`signoff/pending` holds one row of the project's own, the starting utilization of 58.62% against
54% within one point (see the table below).

Release 1.2 is commit cdbb001 (tag `v1.2`), the block with its spare cells, from run rel5
(`runs/signoff_rel5.rst`), one `make signoff` started once and run to its end in 3 h 01 min:
`SIGNOFF PASS dce: 28 passed`, and `--release` on its build folder `SIGNOFF PASS dce: 29 passed`.
Its eco stage removed every wire and routed the block again; release 1.3's keeps every unchanged
wire.

Release 1.1 is commit 646f547 (tag `v1.1`), the block without spares, from run rel2, one `make
signoff` run to its end (`runs/signoff_rel2.rst`); `--release` on its build folder gave `SIGNOFF
PASS dce: 28 passed`. Its clone was moved to 646f547 during the detailed route, when no stage that
reads the three changed view scripts had started. Release 1.0 (commit 892019f, tag `v1.0`) has
release 1.1's design and figures, but its `make signoff` was started four times and stopped at the
model check, which failed on it by 5.0 ps (`runs/signoff_rel1.rst`). Runs rel3 and rel4, the first
with the spares, are not releases: rel3 missed setup and the slew limit, and rel4 repeats rel5 but
was started twice (`runs/signoff_rel3.rst`, `runs/signoff_rel4.rst`).

The RTL was frozen at commit ecd755d. Commit f2e23c6 repairs four defects found since, each with a
bench test that fails on the RTL before it (`doc/verification.rst`): an APB core access met by a
core reset is now decided by the core side alone, so it ends with `apb_slverr` and no trace or
normally and performed once before the reset; a `CONTROL` write while BIST runs ends with
`apb_slverr`; and a command of length 0 overlaps nothing. Later RTL changes need a reason from a
report, a review or a failing test.

`scripts/rename_spare_ties.tcl` is kept outside the build and CI. It renames the spare groups' tie
nets on a final database made before commit f689aa0 (run rel3), and no later layout needs it.

## Targets against measured results

The table below is release 1.3's, from run rel6, laid out at commit 5d0e47c and signed off at
8169c76. Figures are sign-off's unless a script or stage is named; the report excerpts are in
`runs/reports_rel6.rst`, and `runs/signoff_rel6.rst` compares every figure with release 1.2's (run
rel5).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 1.0 ns at SS with 5% OCV | +6.7 ps WNS at SS in func and mbist, +1,431 ps in shift | rel6, 8169c76, sign-off |
| Core clock, hold | 0 at SS and FF, every mode | +2.2 ps worst (FF, every mode), +11.7 ps at SS | rel6, 8169c76, sign-off |
| Port registers | within 50 ps of the clock mean | every port register within the limit, 41.0 ps at most (clk, SS) | rel6, 8169c76, sign-off |
| Clock pin slew | 60 ps at TT | 34.6 ps | rel6, 8169c76, sign-off |
| Signal slew and capacitance | Liberty's and the SDC's, 320 ps at SS | no violation | rel6, 8169c76, sign-off |
| Group trees | means within 20 ps | 544.8 to 562.9 ps, 18.1 ps apart, extracted | rel6, 8169c76, `scripts/clock_groups.tcl` |
| SRAM clock pins | about 40 ps ahead of their collar registers | 1.2 to 44.1 ps ahead, extracted; lanes 0 and 6 only 1.2 and 4.6 ps | rel6, 8169c76, `scripts/sram_clock_lead.tcl` |
| Cells | at most 100,000; about 50,000 planned (an estimate) | 60,656 at synthesis, 79,852 placed (1,836 spares among them) | rel6, 8169c76, sign-off |
| `TRACKER_ENTRIES` | 4 to 12 accepted, at least 6 for the rate | 6, the lowest setting that keeps the rate at 32 cycles of completion latency, and the nearest to the planned size | `runs/synth_count.rst`, 8fd43f8 |
| Burst rate, workload run | at least 99.9% | 100.0% | rel6, 8169c76, sign-off |
| First-burst latency | at most 10 cycles | 8 cycles | rel6, 8169c76, sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | rel6, 8169c76, sign-off |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | rel6, 8169c76, sign-off |
| Global route | no overflow | 0 overflows; no setup violation after its repair (`report_wns` 0.0 ps, which reads 0 for any positive slack) | rel6, 8169c76, groute stage |
| Detailed route | no violation | 0 router violations in the route and eco stages, DRC clean beyond stock rules | rel6, 8169c76, sign-off |
| Functional IR drop | 2.4% at peak | VDD 1.55%, VSS 1.79% (11.3 mV) at 45.16 mW in the sustained window (estimate: SRAM power is the specification's) | rel6, 8169c76, sign-off |
| Shift IR drop | 3% | VDD 0.50%, VSS 0.65% | rel6, 8169c76, `scripts/shift_ir.tcl` |
| SLVT share of cells | at most 32% | 3.10% (spares not counted) | rel6, 8169c76, `scripts/cell_shares.tcl` |
| Hold buffers | under 8% of cell area | 4.22% | rel6, 8169c76, `scripts/cell_shares.tcl` |
| Spare groups | about 2% of cell area (1.5 to 3%), every cell within 30 um of a complete group | 153 groups, 220.8 um2, 1.79%; largest distance 20.80 um | rel6, 8169c76, `scripts/check_spares.tcl` |
| Starting utilization | 54% within one point, frozen outline | **miss**: 58.62% with every cell at its own size, since the outline was frozen with scan flops at the plain flops' size; die 314.496 x 82.080 um, 25,813.8 um2; listed in `signoff/pending` | rel6, 8169c76, `scripts/check_floorplan.tcl` |
| Utilization, final | reported with and without spares | 68.08% without spares, 68.99% with | rel6, 8169c76, `scripts/check_spares.tcl` |
| Scan shift, 16 chains | every chain shifts | pass, chains of 840 to 1,034 flops | rel6, 8169c76, `scripts/scan_shift.py` |
| Reset, four-state | no control output unknown | pass, 20 outputs | rel6, 8169c76, `scripts/four_state.py` |
| Timing models | within 5 ps of flat timing | every compared figure within 2.7 ps: the earliest and latest pin of each interface at SS, FF and TT; `rst_n`, `presetn` and `scan_in[3]` not compared | rel6, 8169c76, `flow/views_model_check.tcl` |

The cell count is an estimate in the plan: about 50,000 cells was the planned size, and the measured
one at `TRACKER_ENTRIES` = 6 is 60,656 after synthesis. No legal setting comes nearer, and 6 is the
lowest that keeps the burst rate with 32 cycles of completion latency.

## State of the work

Closed: the specification, interface, integration, review and verification documents under `doc/`,
the RTL of every unit, the testbench and reference model under `tb/`, the SRAM models under `sim/`,
both Murphi models under `model/` (run by `make model`), the mode constraints under `constraints/`,
and the flow from synthesis to GDS: the frozen outline, placement, scan stitching, placement repair
on an estimate calibrated against extraction, the spare groups, the group clock trees with their
leaf nets clear of the SRAMs and the port registers balanced, hold repair in func and shift, a
resistance-aware global route with its repair, detailed routing, the eco stage on extracted
parasitics (group tree trim, slew and hold repair in func, setup and hold repair in shift, a route
of the changed nets among the wires that stay), threshold swaps in the finish stage, the final views, the GDS and the
hand-off views (`make views`). `make script-cases` shows each of the project's own scripts failing
on a bad input, and `make excerpts` writes the report excerpts after its broken copy is rejected.
`make ci` passes.

Open: the starting utilization. The outline was frozen with every scan flop counted at the size of
the plain flop that it replaces, so the placed design starts at 58.62% against 54% within one
point (`scripts/check_floorplan.tcl`, which prints the miss while `signoff/pending` lists it and
fails without the row). The outline is locked and stays.

The eco stage keeps every unchanged wire: the router routes the nets without wires first and then
works around the violations, which routes some unchanged neighbours again (at least 52 on run rel6, counted by wire length and
segment count). Where it
stops on a pin without access points (DRT-1231), that pin's net loses its wire and the route starts
again, up to three times. On run rel6 it stopped three times, each on a net outside the 618 that the
repair changed (it routed 621), so a fourth stop would have failed the stage, and the stage took 64 min against 53 for the
full reroute of release 1.2 (`runs/signoff_rel6.rst`, `runs/eco_rel5.rst`).

Known weaknesses: mutants 4 and 106 survive and are argued equivalent, and mutant 90 survives
because the specification does not define completions in test_mode (`doc/verification.rst`). The
placement estimate was calibrated on run dce2's extraction and reads pessimistic by about 30 ps on
the later runs. Setup at SS has 6.7 ps of margin on release 1.3 and hold at FF 2.2 ps, since the
finish stage allows hold down to 2 ps after its threshold swaps; release 1.1 had 4.2 and 7.8 ps.
On run rel6 the group means lie 18.1 ps apart against a limit of 20 ps, and the queue SRAMs of
lanes 0 and 6 are clocked only 1.2 and 4.6 ps ahead of their collar registers; neither was traced.
The scan chains are stitched by place, so which register ends a chain, and whether that end
crosses from the pclk domain, changes with the layout. The run handshake assumes that a request is
raised on the pclk edge that samples the access phase; it cannot tell a `CONTROL` write performed
just before a core reset from one never performed, since the reset clears the enable, and it
checks only `WIN_DATA0` after a table read. The model check does not compare `rst_n`, `presetn`
and `scan_in[3]`, whose max-delay bounds the models cannot carry (`doc/integration.rst`). The
region of a spare group is read from its name, and the check does not test it against the group's
place. The specification holds a fence of length 0 to the fence rule, but no bench run holds one
behind an entry: a command of length 0 is rejected and never issued, so the bench's order check
never sees it wait, and the rule was read in `rtl/dce_lane.sv` only.

## Hand-off views

`make views` writes the views below into `build/<run>/views/` from the final database; none is
committed, and `doc/integration.rst` describes their use. On run rel2 every view was written inside
`make signoff`, `make views-cases` showed the read-back rejecting the raw abstract (18 of its checks
failed), and the model check of release 1.1 (one input, one output and the clock insertion) found every figure within 1.3 ps of flat timing. The model check compares the earliest and latest pin of each interface at every corner: within 2.9 ps on run rel5 (release 1.2) and 2.7 ps on run rel6 (release 1.3). The models carry the
cell derate in process scale factors and the net derate in wire resistance scaled by 5% up (late)
or down (early), and output arrivals are timed with no port load before `write_timing_model`, which
adds the integrator's load itself (`runs/signoff_rel2.rst`).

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
`check_floorplan`, and `make check-cases`, which shows `check_floorplan` rejecting a broken copy
and the starting utilization without its pending row),
and `signoff run --early` on the placed database.

`make signoff` runs every stage to the GDS, the hand-off views, the project's own scripts and their
expected failures, and the whole sign-off run with `--record`. Each stage runs from its own copy of
the flow scripts in the build folder, and detailed routing runs under a lock (`DR_LOCK`), since it
peaks near 29 GB.
