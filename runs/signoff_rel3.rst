======================================================
Run rel3: spare cells, ``make signoff`` short of setup
======================================================

Run rel3 is ``make signoff NUM_THREADS=12`` from an empty build folder in a fresh clone placed
beside the locked limits, so that the lock check had a locked copy to judge. It is the first run
with the spares stage, which places 153 groups of spare cells after placement repair and ahead of
the clock tree. Every stage ran to the GDS with no router violation, but the design misses setup
at SS by 48.9 ps and the signal slew limit on 18 pins, so the sign-off run gave:

::

    SIGNOFF FAIL dce (not signed off): 26 passed; failed: slack, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is therefore not made. The misses stand in ``signoff/pending``.

Starts and commits
==================

The clone was made at commit 4f9c947 and started at 06:14. It was fast-forwarded twice while
stages ran, each time before any stage that reads the changed files had started (each stage copies
``flow/*.tcl`` when it starts):

- to 616b33d during the detailed route: the finish stage's swaps aim at 5 ps and undo a round that
  breaks hold, and the model check covers every interface;
- to d117b25 after the first stop below: the SLVT-share case skips spares, and the spare check and
  its cases name the tie nets ``<group>_tie_low``.

``make signoff`` stopped twice and was started again on the same build folder, which rebuilt only
what had not been built:

1. ``make script-cases`` stopped in ``tests/cases/bad_shares.tcl`` with ``[ERROR ODB-0368] Attempt
   to change master of dont_touch instance spare_scoreboard_dma_1_oai22``. The case now leaves the
   spares alone.
2. ``scripts/scan_shift.py`` could not build the netlist in Icarus: ``'spare_scoreboard_ntx_17_tie'
   has already been declared in this scope``. The spares stage had named each tie net as its tie
   cell. ``scripts/rename_spare_ties.tcl`` renamed the 153 nets to ``<group>_tie_low`` on the final
   database and wrote its DEF, netlists and SPEF again, with no change to cells or wires, and the
   GDS was streamed again from the DEF. The spares stage names the nets so from commit f689aa0 on.

The sign-off figures below come from ``signoff run signoff/dce.toml --out build/signoff/rel3``,
started by hand on the patched database while ``make signoff`` wrote the hand-off views.

Stage times
===========

========== ========== =============================================================
Stage      Time       Note
========== ========== =============================================================
synth      45 s
floorplan  11 s
pdn        43 s
place      81 s
repair     250 s
spares     91 s       153 groups, 1,836 cells, 220.8 um2
cts        825 s
hold       82 s
groute     837 s      0 overflow, -22.2 ps after its repair (rel2: 0.0 ps)
route      1,822 s    0 violations, 28.0 GB peak
eco        2,596 s    908 nets repaired, full reroute in 28 min, 0 violations, 29.0 GB
finish     161 s      254 cells to SLVT in 3 rounds
========== ========== =============================================================

The sign-off run took about 19 min.

Spare cells
===========

The spares stage (``flow/spares.tcl``) builds a list of taken spans for each row from the placed
cells, the SRAMs and the hard blockages of their keep-outs, and places each cell of a group on the
nearest free site within 8 um of its lattice point, with a free site on each side. With a 6 um
reach it found no site for the flop of the first splitter group, whose lattice point lies in the
channel between the window SRAMs. The stage took 10 s alone and 91 s in this run, beside other
jobs.

::

    groups                153
    lattice points on SRAMs 50
    spare cells           1836
    spare area_um2        220.8
    logic cell area_um2   11357.4
    spare share_pct       1.94
    utilization_pct       64.06 without spares, 64.97 with

Two questions were settled on a trial of the stages from the spares stage to the global route (run
spares1, in a scratch folder from run rel2's repaired database, 8 threads), whose figures equal
this run's:

- The spare flops are dont_touch like the other spares, with their clock pin on the tie net. The
  tree builder stops on a dont_touch sink (ODB-0370), but a flop on a tie net is no sink, and the
  tree stage ran to its end.
- OpenSTA's ``check_setup`` lists the 153 spare clock pins as unclocked. ``signoff run --early`` on
  the spares stage's database passed its constrained check (26 of 26 items), and so did this run,
  so no constraint names the spares.

On the final database ``scripts/check_spares.tcl`` passed: every group complete, fixed, dont_touch,
unmoved and unused, and every region holds its groups.

::

    spare share_pct        1.82
    utilization_pct        67.23 without spares, 68.15 with
    measured cells         76190, every instance but SRAMs, spares, taps, fillers and decaps
    largest distance_um    21.37 at wire7232 (limit 30.0)
    cells beyond limit     0

``make script-cases`` showed it failing on a copy without the egress NTX groups, one with a group
short of its XOR, one with a spare moved and one with a spare input on a logic net.

Setup and slew misses
=====================

The eco stage started from -39.5 ps at SS (rel2: -11.7 ps), and its repair and full reroute ended at
-56.4 ps, where rel2's had ended at -0.8 ps. Its repair on the mixed parasitics (SPEF for the
unchanged nets, the placement estimate for the changed ones) had read -14.5 ps, so extraction after
the reroute of every net read the worst path 42 ps later than the repair did. The finish stage moved 254 cells to SLVT in three
rounds and reached -48.9 ps. The 22 failing endpoints are the read data and address registers of the
lane and NTX SRAM collars, reached from the registered core reset through its buffer tree, whose
cells are SLVT already:

::

    540.4  540.4   clock network delay (propagated)
    92.7   633.0 ^ u_core_reset_sync.stage_port$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    196.3  978.0 v wire4091/Y (BUFx24_ASAP7_75t_SL)
    42.0  1422.4 ^ rebuffer10878/Y (BUFx2_ASAP7_75t_SL)
          1373.9   data required time
           -48.9   slack (VIOLATED)

The slew misses (worst 368.2 ps at SS against 320 ps) are on the loads of gates that the eco
stage's repair cloned (``clone10357``, ``clone10354``), which the repair sized on the placement
estimate. The spares take 1.8% of the logic area in rows that the repair and the tree had used on
rel2, and the placements after the spares stage differ from rel2's from the tree on, which is the
likely reason the repairs came out differently. It was not traced further in this run. Neither
miss can be mended in the finish stage, whose swaps keep every footprint and wire.

Against run rel2
================

The table below compares the sign-off figures of run rel3 with those of run rel2 (release 1.1).
Power is at the sustained window of the workload, by group as sign-off reports it. IR drop is at
peak load.

================================= ================= =================
Figure                            rel2              rel3
================================= ================= =================
Cells placed                      76,328            78,026
Cell area                         12,136 um2        12,344 um2
Spare area                        none              220.8 um2 (1.82%)
Power, total                      44.86 mW          44.93 mW
Power, SRAMs                      24.87 mW          24.87 mW
Power, clock                      6.82 mW           6.82 mW
Power, sequential                 9.96 mW           9.96 mW
Power, combinational              3.22 mW           3.28 mW
Leakage, all groups               2.88 mW           2.94 mW
Setup, func and mbist, SS         +4.2 ps           -48.9 ps
Setup, func and mbist, TT / FF    +104.7 / +153.5   +108.5 / +160.4
Setup, shift, SS                  +1,440 ps         +1,427 ps
Hold, func and mbist, SS / FF     +16.2 / +7.9 ps   +21.5 / +7.2 ps
Hold, shift, SS / FF              +21.9 / +7.8 ps   +17.5 / +8.0 ps
IR drop, VDD / VSS                1.57% / 1.78%     1.57% / 1.78%
Clock pin slew at TT              33.1 ps           33.0 ps
Signal slew over the limit        none              18 pins
SLVT share of cells               2.88%             3.27%
Hold buffers, share of area       3.21%             3.14%
Group means, spread               13.6 ps           12.3 ps
Utilization, final                not measured      67.23% without spares, 68.15% with
================================= ================= =================

The SLVT and hold-buffer shares count no spares (``scripts/cell_shares.tcl``, which counted every
cell on rel2). The group means are 521.3 to 533.6 ps (``scripts/clock_groups.tcl``).

The rest of ``make signoff`` ran after the second restart. Every hand-off view was written, and the
model check compared the earliest and latest pin of each interface at SS, FF and TT within 3.0 ps of
flat timing, with ``rst_n``, ``presetn`` and ``scan_in[3]`` listed as not compared. The scan shift
simulation passed on all 16 chains, the four-state simulation found all 20 control outputs known
after reset, shift IR drop was 0.55% on VDD and 0.57% on VSS, and the SRAM clock pins lead their
collars by 19.2 to 38.5 ps. ``make script-cases`` and ``make views-cases`` passed. Its own sign-off
run, with ``--record``, gave the same verdict with record not applicable. That run's
``runs/signoff.csv`` was not kept: the file still holds run rel2's figures, against which a later
release run is to be compared. The report excerpts are in ``reports_rel3.rst``.

Not done
========

The eco stage still routes every net again: routing only the changed nets was traced on rel2's
database and did not converge (``eco_rel2.rst``). Release 1.2 needs a run that meets setup and the
slew limit, and the eco stage's repair on extracted parasitics is the place to start.
