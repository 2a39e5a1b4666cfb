# Acklins-DCE

Acklins-DCE is the handler DMA and put command engine of one cluster of an HPC NIC. Eight handler
cores write 64-bit commands into their own queues. The engine orders them per handler, checks them
against a table of 128 windows, cuts them into burst descriptors for the host DMA and network
transmit fabrics, tracks every command until its completion returns and posts message events back to
the handlers. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs, implemented as level `dce`.

![Unit map of the routed block, run dce5](runs/layout.png)

The picture is the routed database of run dce5, with the standard cells coloured by unit
(`make picture`). Commands enter the lanes under the eight queue SRAMs on the north edge, pass the
arbiter and window stage in the middle band and the splitter between the window SRAM pair, and leave
through the two egress units on the south edge. Completions return into the scoreboard pairs
south-west and south-east and free the lanes' tracker entries.

The design is not signed off. Run dce5 has been taken to GDS and through a whole sign-off run in
every mode (`runs/signoff.csv`, `runs/signoff_dce5.rst`), which ended SIGNOFF FAIL with 25 checks
passed and small setup, hold and slew misses. Each miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit ecd755d. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets against measured results

Run dce5 is the flow of commit b396f08 from synthesis to GDS in an empty build folder, with the
final views written from the detailed route (the eco stage is not yet in the chain). Its figures
are sign-off's unless a script is named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 1.0 ns at SS with 5% OCV | -11.7 ps WNS, 11 endpoints, -0.065 ns TNS | dce5, b396f08, sign-off |
| Core clock, hold | 0 at SS and FF, every mode | -13.3 ps at SS (4 endpoints), -4.9 ps at FF (2 endpoints) | dce5, b396f08, sign-off |
| Port registers | within 50 ps of the clock mean | every port register within the limit | dce5, b396f08, sign-off |
| Clock pin slew | 60 ps at TT | 32.9 ps | dce5, b396f08, sign-off |
| Signal slew | 320 ps at SS | 323 ps on 2 pins | dce5, b396f08, sign-off |
| Group trees | means within 20 ps | 483.9 to 521.2 ps, 37.2 ps apart, extracted | dce5, b396f08, `scripts/clock_groups.tcl` |
| SRAM clock pins | about 40 ps ahead of their collar registers | 3.5 to 36.9 ps ahead, extracted | dce5, b396f08, `scripts/sram_clock_lead.tcl` |
| Cells | at most 100,000; about 50,000 planned (an estimate) | 60,359 at synthesis, 75,891 placed | dce5, b396f08, sign-off |
| `TRACKER_ENTRIES` | 4 to 12 accepted, at least 6 for the rate | 6, the lowest setting that keeps the rate at 32 cycles of completion latency, and the nearest to the planned size | `runs/synth_count.rst`, 8fd43f8 |
| Burst rate, workload run | at least 99.9% | 100.0% | dce5, b396f08, sign-off |
| First-burst latency | at most 10 cycles | 8 cycles | dce5, b396f08, sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | dce5, b396f08, sign-off |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | dce5, b396f08, sign-off |
| Global route | no overflow | 0 overflows; 0.0 ps WNS after its repair | dce5, b396f08 |
| Detailed route | no violation | 0 router violations, DRC clean beyond stock rules | dce5, b396f08, sign-off |
| Functional IR drop | 2.4% at peak | 1.78% worst rail (11.2 mV) at 44.8 mW in the sustained window (estimate: SRAM power is the specification's) | dce5, b396f08, sign-off |
| Shift IR drop | 3% | VDD 0.55%, VSS 0.57% | dce5, b396f08, `scripts/shift_ir.tcl` |
| SLVT share of cells | at most 32% | 2.86% | dce5, b396f08, `scripts/cell_shares.tcl` |
| Hold buffers | under 8% of cell area | 2.91% | dce5, b396f08, `scripts/cell_shares.tcl` |
| Starting utilization | 54% within one point, frozen outline | 54.00%, die 314.496 x 82.080 um, 25,813.8 um2 | dce5, b396f08, `scripts/check_floorplan.tcl` |
| Scan shift, 16 chains | every chain shifts | pass, 838 to 1,030 flops a chain | dce5, b396f08, `scripts/scan_shift.py` |
| Reset, four-state | no control output unknown | pass, 20 outputs | dce5, b396f08, `scripts/four_state.py` |
| Timing models | within 5 ps of flat timing | 5.1 ps on one figure at SS, the rest within 2.5 ps | dce5, b396f08, `flow/views_model_check.tcl` |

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
route with its repair, detailed routing, the final views, the GDS and the hand-off views
(`make views`). On run dce5 the clock checks, IR drop, power, DRC, LVS, routing, equivalence,
crossings, gate-level simulation with BIST signatures on both netlists, bench, mutants and coverage
pass. `make script-cases` and `make views-cases` show each of the project's own scripts failing on a
bad input. `make ci` passes.

Open: the misses in `signoff/pending`. Setup misses by 11.7 ps on cross-group paths, because the
group 0 tree arrives about 37 ps before groups 1 and 3 after routing; hold misses by 13.3 ps on one
input and by 4.9 ps on SRAM write data; two pins slew 3 ps over the limit. These are the eco stage's
work: `flow/eco.tcl` repairs on extracted parasitics, but it is not yet in the chain to the GDS,
because its router run rerouted far more than the changed nets on run dce2. `make signoff` has not
yet run from a clean checkout in one go; the stages of dce5 ran as `runs/README.rst` records.

Known weaknesses: mutants 2 and 106 survive and are argued equivalent, and mutant 90 survives
because the specification does not define completions in test_mode (`doc/verification.rst`). The
crossing from the last register of chain 2 (`apb_rdata[28]`) to `scan_out[2]` is listed with a
reason and not verified. The network SRAM pair leads its collar registers by only 3.5 and 8.4 ps.
The placement estimate was calibrated on run dce2's extraction, whose detours the resistance-aware
route removes, and reads pessimistic by about 30 ps on dce5.

## Hand-off views

`make views` writes the views below into `build/<run>/views/` from the final database; none is
committed, and `doc/integration.rst` describes their use.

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
