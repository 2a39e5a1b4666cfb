# Acklins-DCE

Acklins-DCE is the handler DMA and put command engine of one cluster of an HPC NIC. Eight handler
cores write 64-bit commands into their own queues. The engine orders them per handler, checks them
against a table of 128 windows, cuts them into burst descriptors for the host DMA and network
transmit fabrics, tracks every command until its completion returns and posts message events back to
the handlers. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs, implemented as level `dce`.

![Unit map of the routed block, run rel5](runs/layout.png)

The picture is the routed database of run rel5 (release 1.2), with the standard cells coloured by
unit and a white square at the centre of each of the 153 spare groups (`make picture`). Commands
enter the lanes under the eight queue SRAMs on the north edge, pass the arbiter and window stage in
the middle band and the splitter between the window SRAM pair, and leave through the two egress
units on the south edge. Completions return into the scoreboard pairs south-west and south-east and
free the lanes' tracker entries.

The block carries spare cells for metal-only fixes, since four copies of it go on the chip: 153
groups of 12 RVT cells (two inverters, two NAND2, two NOR2, a buffer, an AOI22, an OAI22, an XOR2, a
scan flop and the tie cell that holds every input), fixed and dont_touch, placed by the spares stage
after placement repair and ahead of the clock tree. On run rel5 they take 220.8 um2, 1.82% of the
logic cell area, and no cell lies more than 21.37 um (Manhattan) from the centre of a complete
group, against a limit of 30 um (`scripts/check_spares.tcl`). The specification's floorplan section
gives the groups, their regions and the rule by which a fix uses them.

## Releases

Release 1.2 is commit cdbb001 (tag `v1.2`), the block with its spare cells. Run rel5
(`runs/signoff_rel5.rst`) is `make signoff NUM_THREADS=12` started once in a fresh clone of cdbb001,
placed beside the locked limits, on an empty build folder, and run to its end in 3 h 01 min: every
stage to the GDS, every hand-off view with its model check, the project's own scripts with their
expected failures, and the whole sign-off run with `--record`. It gave `SIGNOFF PASS dce: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with the lock check
comparing the locked limits. The record it wrote equals `runs/signoff.csv` of cdbb001 byte for byte.
`signoff run signoff/dce.toml --release` on its build folder at cdbb001 gave `SIGNOFF PASS dce: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, its record check passing 27 of 27
items.
`signoff/pending` is empty. Release 1.2's eco stage removes every wire and routes the block again.
The eco stage has since kept every unchanged wire and routes the nets that its repair changed (see
State of the work); no `make signoff` has run with it yet, so release 1.2 and its figures stand on
the full reroute.

Release 1.1 is commit 646f547 (tag `v1.1`), the block without spares, from run rel2, one `make
signoff` run to its end (`runs/signoff_rel2.rst`); `--release` on its build folder gave `SIGNOFF
PASS dce: 28 passed`. Its clone was moved to 646f547 during the detailed route, when no stage that
reads the three changed view scripts had started. Release 1.0 (commit 892019f, tag `v1.0`) has
release 1.1's design and figures, but its `make signoff` was started four times and stopped at the
model check, which failed on it by 5.0 ps (`runs/signoff_rel1.rst`). Runs rel3 and rel4, the first
with the spares, are not releases: rel3 missed setup and the slew limit, and rel4 repeats rel5 but
was started twice (`runs/signoff_rel3.rst`, `runs/signoff_rel4.rst`).

The RTL is frozen at commit ecd755d. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets against measured results

The table below is release 1.2's, from run rel5 on commit cdbb001. Figures are sign-off's unless a
script or stage is named; the report excerpts are in `runs/reports_rel5.rst`, and
`runs/signoff_rel5.rst` compares every figure with release 1.1's (run rel2).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 1.0 ns at SS with 5% OCV | +5.6 ps WNS at SS in func and mbist, +1,429 ps in shift | rel5, cdbb001, sign-off |
| Core clock, hold | 0 at SS and FF, every mode | +3.5 ps worst (FF, every mode), +9.7 ps at SS | rel5, cdbb001, sign-off |
| Port registers | within 50 ps of the clock mean | every port register within the limit | rel5, cdbb001, sign-off |
| Clock pin slew | 60 ps at TT | 33.1 ps | rel5, cdbb001, sign-off |
| Signal slew and capacitance | Liberty's and the SDC's, 320 ps at SS | no violation | rel5, cdbb001, sign-off |
| Group trees | means within 20 ps | 520.5 to 531.1 ps, 10.6 ps apart, extracted | rel5, cdbb001, `scripts/clock_groups.tcl` |
| SRAM clock pins | about 40 ps ahead of their collar registers | 19.4 to 38.6 ps ahead, extracted | rel5, cdbb001, `scripts/sram_clock_lead.tcl` |
| Cells | at most 100,000; about 50,000 planned (an estimate) | 60,359 at synthesis, 78,021 placed (1,836 spares among them) | rel5, cdbb001, sign-off |
| `TRACKER_ENTRIES` | 4 to 12 accepted, at least 6 for the rate | 6, the lowest setting that keeps the rate at 32 cycles of completion latency, and the nearest to the planned size | `runs/synth_count.rst`, 8fd43f8 |
| Burst rate, workload run | at least 99.9% | 100.0% | rel5, cdbb001, sign-off |
| First-burst latency | at most 10 cycles | 8 cycles | rel5, cdbb001, sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | rel5, cdbb001, sign-off |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | rel5, cdbb001, sign-off |
| Global route | no overflow | 0 overflows; -22.2 ps WNS after its repair, taken by the later stages | rel5, cdbb001, groute stage |
| Detailed route | no violation | 0 router violations in the route and eco stages, DRC clean beyond stock rules | rel5, cdbb001, sign-off |
| Functional IR drop | 2.4% at peak | VDD 1.57%, VSS 1.78% (11.2 mV) at 44.93 mW in the sustained window (estimate: SRAM power is the specification's) | rel5, cdbb001, sign-off |
| Shift IR drop | 3% | VDD 0.55%, VSS 0.57% | rel5, cdbb001, `scripts/shift_ir.tcl` |
| SLVT share of cells | at most 32% | 3.15% (spares not counted) | rel5, cdbb001, `scripts/cell_shares.tcl` |
| Hold buffers | under 8% of cell area | 3.14% | rel5, cdbb001, `scripts/cell_shares.tcl` |
| Spare groups | about 2% of cell area (1.5 to 3%), every cell within 30 um of a complete group | 153 groups, 220.8 um2, 1.82%; largest distance 21.37 um | rel5, cdbb001, `scripts/check_spares.tcl` |
| Starting utilization | 54% within one point, frozen outline | 54.00%, die 314.496 x 82.080 um, 25,813.8 um2 | rel5, cdbb001, `scripts/check_floorplan.tcl` |
| Utilization, final | reported with and without spares | 67.23% without spares, 68.15% with | rel5, cdbb001, `scripts/check_spares.tcl` |
| Scan shift, 16 chains | every chain shifts | pass | rel5, cdbb001, `scripts/scan_shift.py` |
| Reset, four-state | no control output unknown | pass, 20 outputs | rel5, cdbb001, `scripts/four_state.py` |
| Timing models | within 5 ps of flat timing | every compared figure within 2.9 ps: the earliest and latest pin of each interface at SS, FF and TT; `rst_n`, `presetn` and `scan_in[3]` not compared | rel5, cdbb001, `flow/views_model_check.tcl` |

The cell count is an estimate in the plan: about 50,000 cells was the planned size, and the measured
one at `TRACKER_ENTRIES` = 6 is 60,359 after synthesis. No legal setting comes nearer, and 6 is the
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

Open: an eco stage that routes only the nets that it changes. Release 1.2's eco stage removed every
wire and routed the block again (77,032 nets; the stage took 53 min on run rel5). Since the release
the stage keeps every unchanged wire: the router routes the nets without wires first and then
works around the violations, which routes some unchanged neighbours again. Where it stops on a pin
without access points (DRT-1231), that pin's net loses its wire too and the route starts again. On
trial eco6, the whole stage on rel5's routed database, it routed the 831 changed nets and one
unwired net with no violation, routed at least 37 unchanged neighbours again, and took 48.4 min
against 53, one route start lost to DRT-1231 included; setup after the route read -33.4 ps against
-46.9, and the finish stage then met setup with hold +3.6 ps at FF (`runs/eco_rel5.rst`). No `make
signoff` has run with it, and the route is not limited to the changed nets alone.

Known weaknesses: mutants 2 and 106 survive and are argued equivalent, and mutant 90 survives
because the specification does not define completions in test_mode (`doc/verification.rst`). The
crossing from the last register of chain 2 (`apb_rdata[28]`) to `scan_out[2]` is listed with a
reason and not verified. The placement estimate was calibrated on run dce2's extraction and reads
pessimistic by about 30 ps on the later runs, but the eco stage's repair read its worst path 42 ps
kinder than extraction after the reroute on rel3. Setup at SS has 5.6 ps of margin on release 1.2
and hold at FF 3.5 ps, since the finish stage allows hold down to 2 ps after its threshold swaps;
release 1.1 had 4.2 and 7.8 ps. The model check does not compare `rst_n`, `presetn` and
`scan_in[3]`, whose max-delay bounds the models cannot carry (`doc/integration.rst`). The region of
a spare group is read from its name, and the check does not test it against the group's place.

## Hand-off views

`make views` writes the views below into `build/<run>/views/` from the final database; none is
committed, and `doc/integration.rst` describes their use. On run rel2 every view was written inside
`make signoff`, `make views-cases` showed the read-back rejecting the raw abstract (18 of its checks
failed), and the model check of release 1.1 (one input, one output and the clock insertion) found every figure within 1.3 ps of flat timing. On run rel5 (release 1.2) the model check compares the earliest and latest pin of each interface at every corner, within 2.9 ps. The models carry the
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
`check_floorplan`, and `make check-cases`, which shows `check_floorplan` rejecting a broken copy),
and `signoff run --early` on the placed database.

`make signoff` runs every stage to the GDS, the hand-off views, the project's own scripts and their
expected failures, and the whole sign-off run with `--record`. Each stage runs from its own copy of
the flow scripts in the build folder, and detailed routing runs under a lock (`DR_LOCK`), since it
peaks near 29 GB.
