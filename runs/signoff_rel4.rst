=========================================================
Run rel4: release attempt of 1.2, stopped once and resumed
=========================================================

Run rel4 is ``make signoff NUM_THREADS=12`` in a fresh clone placed beside the locked limits, on an
empty build folder. It repeats run rel3's stages up to the detailed route exactly, and it is the
first run of the eco and finish stages as they now stand: the eco stage makes no setup repair, and
the finish stage moves flops, clock gates and the cells of short paths between threshold flavours
without touching a wire. It stopped once in the finish stage and was started again on the same build
folder, so it is not the single start that a release needs.

@VERDICT@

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

@RESULTS@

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
eco2, eco3 eco func step, every wire removed     the core reset net's guides on M5 to M7 again; 46,904 other nets get new guides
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

The eco stage still routes every net again, and the incremental route of the changed nets was not
tried again in this session.
