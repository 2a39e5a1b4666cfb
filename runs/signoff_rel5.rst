=====================================
Run rel5: release 1.2, a single start
=====================================

Run rel5 is ``make signoff NUM_THREADS=12`` started once in a fresh clone of commit cdbb001, placed
beside the locked limits, on an empty build folder, and run to its end. It started at 20:32 and
ended at 23:33 (3 h 01 min), with no stop, no restart and no change to the clone's files, which
were cdbb001's throughout. Its last step, ``signoff run signoff/dce.toml --record``, gave the verdict
below, with the lock check comparing the locked limits beside the clone (``PASS lock, 2 of 2 items
passed``):

::

    SIGNOFF PASS dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` came out byte for byte equal to the one that run rel4 wrote, so the clone's
checkout was left unchanged and commit cdbb001 already holds this run's record. ``signoff run
signoff/dce.toml --release`` on the same build folder, at the same commit, gave the verdict in the
section "Release run" below.

Stages
======

Stage times are those of ``/usr/bin/time`` around each stage at 12 threads; the last three rows are
read from the files' times.

================= ========= ==============================================================
Stage             Time      Result
================= ========= ==============================================================
synth to spares   7.5 min   synthesis, floorplan, grid, scan, placement, repair, spares
cts               13.5 min  group trees
hold              1.3 min   hold repair after the tree
groute            10.8 min  no overflow
route             35.0 min  0 router violations
eco               53.0 min  831 nets and 419 cells changed, every wire routed again, 0 violations
finish            6.3 min   169 cells to SLVT in 7 rounds, 54 flops and gates, 1 restored
views             20 min    script cases, LEF, Liberty, netlists, SPEF, SDC, model check (22:41 to 23:01)
project scripts   14 min    view cases, scan shift, four-state, shares, spares, groups, SRAM leads, shift IR
sign-off          18 min    ``signoff run --record`` (23:15 to 23:33)
================= ========= ==============================================================

Every stage's report equals run rel4's: the synthesis, floorplan, placement, repair, spares, tree,
hold and global route reports, the route log apart from its times, the eco stage's database before
routing (``eco_placed.odb``, byte for byte), the eco report apart from its time (53 against 50
minutes), the final report, the group means, the SRAM clock leads, the shift IR drop, the shares,
the spare check and the model check.
The eco stage's report reads:

::

    func  SS     setup     -39.5    -242.1     -46.9    -363.3
    func  FF     hold       -0.5      -0.5       7.3       0.0
    nets changed by the repair           831
    nets routed again, every wire        77032
    cells new, moved or resized          419
    router violations                    0

and the finish stage's log:

::

    hold ahead of the swaps: 0 cells moved to RVT, hold 7.3 ps
    slew limit: 0 pins over, 0 drivers moved to SLVT
    cells moved to SLVT: 169 in 7 rounds, flops and clock gates among them: 54, flops and gates restored for hold: 1

Figures against release 1.1
===========================

The table compares run rel5 with run rel2 (release 1.1, no spares). Figures are sign-off's unless a
script is named. Power is at the workload's sustained window, by group as sign-off reports it.

================================= ================= =================
Figure                            rel2              rel5
================================= ================= =================
Cells placed                      76,328            78,021
Cell area                         12,136 um2        12,343 um2
Spare area                        none              220.8 um2 (1.82%)
Power, total                      44.86 mW          44.93 mW
Power, SRAMs                      24.87 mW          24.87 mW
Power, clock                      6.82 mW           6.83 mW
Power, sequential                 9.96 mW           9.98 mW
Power, combinational              3.22 mW           3.25 mW
Leakage, all groups               2.88 mW           2.92 mW
Setup, func and mbist, SS         +4.2 ps           +5.6 ps
Setup, func and mbist, TT / FF    +104.7 / +153.5   +100.5 / +142.9
Setup, shift, SS                  +1,440 ps         +1,429 ps
Hold, func and mbist, SS / FF     +16.2 / +7.9 ps   +9.7 / +3.5 ps
Hold, shift, SS / FF              +21.9 / +7.8 ps   +9.7 / +3.5 ps
IR drop, VDD / VSS                1.57% / 1.78%     1.57% / 1.78%
Shift IR drop, VDD / VSS          0.55% / 0.57%     0.55% / 0.57%
Clock pin slew at TT              33.1 ps           33.1 ps
Signal slew over the limit        none              none
SLVT share of cells               2.88%             3.15%
Hold buffers, share of area       3.21%             3.14%
Group means, spread               13.6 ps           10.6 ps
Utilization, final                not measured      67.23% / 68.15%
================================= ================= =================

The shares are ``scripts/cell_shares.tcl``'s, the group means ``scripts/clock_groups.tcl``'s (520.5
to 531.1 ps), the shift IR drop ``scripts/shift_ir.tcl``'s, and the utilization, without and with
the spares, ``scripts/check_spares.tcl``'s. The spare check passed on the final database: 153
complete groups, unmoved, unused and protected, in every region, and the largest distance from a
standard cell to a complete group 21.37 um, against 30 um. The model check compared the earliest
and latest pin of each interface at SS, FF and TT within 2.9 ps of flat timing. The scan shift
simulation, the four-state simulation (20 control outputs known), ``make script-cases`` and ``make
views-cases`` passed. The report excerpts are in ``reports_rel5.rst``; they equal run rel4's apart
from the run's name and commit (rel4's copy is no longer kept). ``runs/layout.png`` was drawn again from this run's ``final.def``
by ``scripts/layout_picture.py`` and came out byte for byte equal to run rel4's picture.

Release run
===========

``signoff run signoff/dce.toml --release --out build/signoff/release`` ran in the clone at commit
cdbb001 on this build folder, from 23:37 to 23:58, and gave:

::

    PASS  lock         2 of 2 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty at cdbb001. Release 1.2 is commit cdbb001, tagged ``v1.2``.

Not in this release
===================

The eco stage of release 1.2 still removes every wire and routes the block again (77,032 nets, 53
minutes in all). Routing only the changed nets has not reached zero violations on any database, so
it is not part of the release; ``eco_rel5.rst`` records the work on it after this run. Hold has
3.5 ps of margin at FF, against 7.8 ps on release 1.1, because the finish stage allows hold down to
2 ps after its swaps.
