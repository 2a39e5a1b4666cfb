==========================================================
Run rel4: release attempt of 1.2, stopped once and resumed
==========================================================

Run rel4 is ``make signoff NUM_THREADS=12`` in a fresh clone placed beside the locked limits, on an
empty build folder. It repeats run rel3's stages up to the detailed route exactly, and it is the
first run of the eco and finish stages as they now stand: the eco stage makes no setup repair, and
the finish stage moves flops, clock gates and the cells of short paths between threshold flavours
without touching a wire. It stopped once in the finish stage and was started again on the same build
folder, so it is not the single start that a release needs.

The run's own sign-off step, with ``--record``, gave the verdict below, with the lock check
comparing the locked limits beside the clone, and ``signoff run signoff/dce.toml --release`` on the
same build folder, at commit b283a53 (the record from this run), gave ``SIGNOFF PASS dce: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``.

::

    SIGNOFF PASS dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Starts and commits
==================

The clone was made at commit 8bbe5ba and started at 15:03:48. Stages copy ``flow/*.tcl`` when they
start, and the clone was fast-forwarded only between stages that read the changed files:

- to 59d3609 during the detailed route, ahead of the eco stage;
- to eded1bc during the eco stage, ahead of the finish stage.

Up to the detailed route every report equals run rel3's (the cts and global route reports, the
router's violation count at every iteration), so the spare tie nets' new names changed nothing.

The first eco stage (commit 59d3609) removed every wire before its global route, so that the router
made the guides of every net again. It ended with setup at -51.5 ps, hold at FF 8.0 ps short on 21
inputs of the NTX SRAMs and 33 pins over the slew limit, where trial eco1 below had 13. The finish
stage then stopped, as it must:

::

    Error: finish.tcl, 175 hold fails after the threshold voltage swaps
    make: *** [Makefile:140: build/dce/final.odb] Error 1

The clone was moved to fb23544 and ``make signoff`` was started again at 17:31:44. It ran the eco
stage again from the routed database, and was moved to b3f2ef4 during that stage, ahead of the finish
stage. Commit fb23544 held nets with over 50 um of wire, with their drivers and loads, from the
eco stage's setup repair. The length test read odb's wire length in Tcl, where it is a pointer
string, so every net and cell was held and the repair changed nothing. Commit 77ec4c4 removes that
repair, and its func step gave this run's placement and guides exactly (trial eco5: no cell and no
net of 155,336 and 77,879 differ).

Closure
=======

The eco stage of the second start took 50 min. It changed 831 nets and 419 cells, all by the
repair of slew and hold and the SRAM clock buffers, and routed the block again with no violation.
Setup went from -39.5 to -46.9 ps at SS, and no pin was over the slew or capacitance limit. The
finish stage met setup with 169 cells moved to SLVT in 7 rounds, 54 of them flops and clock gates,
and one flop went back for hold. The stage took 389 s.

::

    hold ahead of the swaps: 0 cells moved to RVT, hold 7.3 ps
    slew limit: 0 pins over, 0 drivers moved to SLVT
    mbist hold 3.5 ps after the swaps, 3.5 ps with 0 flops and gates restored
    shift hold 6.3 ps after the swaps, 6.3 ps with 0 flops and gates restored

The table below compares the sign-off figures of run rel4 with those of run rel2 (release 1.1) and
run rel3. Power is at the workload's sustained window, by group as sign-off reports it.

================================= ================= ================= =================
Figure                            rel2              rel3              rel4
================================= ================= ================= =================
Cell area                         12,136 um2        12,344 um2        12,343 um2
Spare area                        none              220.8 um2 (1.82%) 220.8 um2 (1.82%)
Power, total                      44.86 mW          44.93 mW          44.93 mW
Power, SRAMs                      24.87 mW          24.87 mW          24.87 mW
Power, clock                      6.82 mW           6.82 mW           6.83 mW
Power, sequential                 9.96 mW           9.96 mW           9.98 mW
Power, combinational              3.22 mW           3.28 mW           3.25 mW
Leakage, all groups               2.88 mW           2.94 mW           2.92 mW
Setup, func and mbist, SS         +4.2 ps           -48.9 ps          +5.6 ps
Setup, func and mbist, TT / FF    +104.7 / +153.5   +108.5 / +160.4   +100.5 / +142.9
Setup, shift, SS                  +1,440 ps         +1,427 ps         +1,429 ps
Hold, func and mbist, SS / FF     +16.2 / +7.9 ps   +21.5 / +7.2 ps   +9.7 / +3.5 ps
Hold, shift, SS / FF              +21.9 / +7.8 ps   +17.5 / +8.0 ps   +9.7 / +3.5 ps
IR drop, VDD / VSS                1.57% / 1.78%     1.57% / 1.78%     1.57% / 1.78%
Shift IR drop, VDD / VSS          0.55% / 0.57%     0.55% / 0.57%     0.55% / 0.57%
Signal slew over the limit        none              18 pins           none
SLVT share of cells               2.88%             3.27%             3.15%
Hold buffers, share of area       3.21%             3.14%             3.14%
Group means, spread               13.6 ps           12.3 ps           10.6 ps
Utilization, final                not measured      67.23% / 68.15%   67.23% / 68.15%
================================= ================= ================= =================

Utilization is without and with the spares. The group means are 520.5 to 531.1 ps. The spare check
passed with the largest distance to a complete group at 21.37 um. The model check compared every
interface's earliest and latest pin at SS, FF and TT within 2.9 ps of flat timing. The scan shift
simulation, the four-state simulation (20 control outputs known), ``make script-cases`` and ``make
views-cases`` passed. The SRAM clock pins lead their collars by 19.4 to 38.6 ps. The report
excerpts equal run rel5's in ``reports_rel5.rst`` apart from the run's name and commit, and
that file replaces the one written from this run.

After the run, ``make picture`` in the clone began to rebuild the eco stage, because the clone's
``flow/eco.tcl`` was then 77ec4c4's. It was stopped after 10 min, when it had written the eco
stage's intermediate files ``eco_before.spef``, ``eco_shift.odb`` and the before-repair figures
again. The stage's outputs and the final database are older than that and were not touched, and
the picture was drawn from ``final.def`` by ``scripts/layout_picture.py`` directly.

Trials behind the changes
=========================

Each trial below ran one stage, or one step of the eco stage, in a scratch folder on a copy of the
named database. Setup is the worst slack at SS in func on extracted parasitics.

========== ===================================== ============================================================
Trial      Stage and input                       Result
========== ===================================== ============================================================
eco1       eco, rel3's route, 8bbe5ba            -39.5 ps before, -43.4 ps after; 13 pins of one net over the slew limit (369.2 ps)
fin1       finish, rel3's eco database           -56.4 ps to +8.4 ps, hold +3.0 ps in func, mbist and shift
fin2       finish, eco1's database               -43.4 ps to +5.6 ps, hold +2.6 ps; the 13 slew pins stay
eco2, eco3 eco func step, every wire removed     the core reset net's guides mostly on M5 to M7 again; 46,904 other nets get new guides
fin3       finish, rel4's first eco database     hold -8.0 to -3.0 ps by 26 cells to RVT, then the stop above
eco5       eco func step, 77ec4c4                placement and guides equal to run rel4's
========== ===================================== ============================================================

Trial eco1 traced rel3's setup and slew misses to one net. The eco stage's repair sized up one load
of ``net4080``, the 39-pin core reset net from ``load_slew4096`` to ``wire4091``, so the net lost
its wire. Routed again among the wires that stayed, it ran on M2 and M3 where it had run on M6 and
M7, and its wire delay to ``wire4091/A`` went from 53 to 119 ps. Resistance-aware layer assignment
did not change this (commit 8bbe5ba): the nets that the repair changed still had 2,256 um of their
9,956 um of wire on M2 against 1,150 um before, and 65 um on M7 against 610 um.

Trial fin1 showed where the rest of the margin was. The cells of rel3's failing paths were SLVT
already, but their flops and clock gates were not: moving the registered core reset to SLVT gained
39 ps on its tree's paths, and the DMA skid gate's enable check gained 41 ps with the gate in SLVT.
Flops that feed SRAM inputs lost hold by SLVT (the SRAMs need 50 ps), and go back.

Not done
========

Run rel4 was started twice, so release 1.2 is not made from it. A single start of ``make signoff``
on the current commit is expected to repeat it, since every stage up to the detailed route repeated
run rel3's and the eco stage's func step repeated this run's (trial eco5), but that has not been
run. Hold has 3.5 ps of margin at FF, less than rel2's 7.8 ps, because the finish stage allows hold
down to 2 ps. The eco stage still routes every net again, and the incremental route of the changed
nets was not tried again.
