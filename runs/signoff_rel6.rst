=========================================
Run rel6: the four RTL repairs, laid out
=========================================

Run rel6 is ``make signoff NUM_THREADS=12`` in a fresh clone of commit 5d0e47c, placed beside the
locked limits, on an empty build folder. Commit f2e23c6 under it repairs four RTL defects (an APB
core access met by a core reset, a ``CONTROL`` write while BIST runs, commands of length 0), its
testbench commit adds their tests, and the eco stage is the one that keeps every unchanged wire,
which no ``make signoff`` had run before. The run started at 11:01 and ran every stage to the GDS,
every hand-off view with its model check, and the project's scripts with their expected failures,
all passing. Its last step, ``signoff run signoff/dce.toml --record``, ended at 14:20 (3 h 19 min)
with:

::

    FAIL  crossings    9 of 10 items passed, 131 s
            fail other/apb_rdata[28]: apb_rdata[28], scan_out[2]: matches no crossing that an
            earlier entry has not taken
    SIGNOFF FAIL dce (not signed off): 27 passed; failed: crossings; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The scan stage stitches the chains by place, and on the repaired RTL chain 2 ends on
``u_registers.access_address[2]``, a core register, where it ended on the APB register
``apb_rdata[28]`` before. The waiver for that crossing matched nothing, and an unmatched waiver
fails. Commit 8169c76 drops it and commits the run's record (``runs/signoff.csv``), and changes no
stage input. The clone was moved to 8169c76, where all 48 content sums that make keeps for stage
inputs matched their files (``md5sum -c``), and ``make signoff NUM_THREADS=12`` was started again in
the same clone and build folder. It ran no stage. It ran the script cases, the view cases, the
project's scripts and the sign-off run again, from 14:20, and ended at 14:53 with the lock check
comparing the locked limits (``PASS lock, 2 of 2 items passed``) and the crossings check passing 9
of 9 items. The record that it wrote equals the one committed at 8169c76.

::

    SIGNOFF PASS dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
======

Stage times are those of ``/usr/bin/time`` around each stage at 12 threads.

================= ========= ==============================================================
Stage             Time      Result
================= ========= ==============================================================
synth to spares   9.4 min   synthesis, floorplan, grid, scan, placement, repair, spares
cts               12.7 min  group trees
hold              1.6 min   shift hold repair after the tree
groute            14.8 min  no overflow
route             36.3 min  0 router violations
eco               64.4 min  618 nets changed, 621 routed, at least 52 others again, 0 violations
finish            6.1 min   187 cells to SLVT in 1 round, 37 flops and gates
================= ========= ==============================================================

The starting utilization, with every cell at its own size, reads 58.62% (``check_floorplan.log``),
a miss against 54% within one point that ``signoff/pending`` lists. The eco stage's report reads:

::

    func  SS     setup     -35.5    -217.1     -55.1    -512.4
    func  FF     hold        0.2       0.0       8.8       0.0
    nets changed by the repair           618
    nets without wires at the route      621
    other nets routed again              52
    cells new, moved or resized          313
    router violations                    0
    hold buffers and delay cells         5101, 4.22% of cell area
    pins without access, nets unwired    u_lane_0.g_entry\[1\].pad\[9\]$_DFF_P_/SI,
                                         u_window.lookup_scratchpad\[5\]$_DFFE_PP_/SE,
                                         u_scoreboard.u_ntx_bank1_collar.expected\[8\]$_SDFF_PP0_/SE

The route step stopped three times on a pin without access points (DRT-1231), each on a net outside
the 618 that the repair changed, since 621 nets were routed as nets without wires. Each time the unwire step removed that net's wire and the route started
again, so the stage used all three restarts that it allows and took 64 minutes against 53 for the
full reroute of run rel5. The finish stage's log reads:

::

    hold ahead of the swaps: 0 cells moved to RVT, hold 4.8 ps
    slew limit: 0 pins over, 0 drivers moved to SLVT
    cells moved to SLVT: 187 in 1 rounds, flops and clock gates among them: 37, flops and gates restored for hold: 0

Figures against release 1.2
===========================

The table compares run rel6 with run rel5 (release 1.2). Figures are sign-off's unless a script is
named. Power is at the workload's sustained window, by group as sign-off reports it.

================================= ================= =================
Figure                            rel5              rel6
================================= ================= =================
Cells, synthesis                  60,359            60,656
Cells placed                      78,021            79,852
Cell area                         12,343 um2        12,547 um2
Spare area                        220.8 um2 (1.82%) 220.8 um2 (1.79%)
Power, total                      44.93 mW          45.16 mW
Power, SRAMs                      24.87 mW          24.87 mW
Power, clock                      6.83 mW           7.05 mW
Power, sequential                 9.98 mW           9.98 mW
Power, combinational              3.25 mW           3.24 mW
Leakage, all groups               2.92 mW           2.89 mW
Setup, func and mbist, SS         +5.6 ps           +6.7 ps
Setup, func and mbist, TT / FF    +100.5 / +142.9   +140.9 / +191.6
Setup, shift, SS                  +1,429 ps         +1,431 ps
Hold, every mode, SS / FF         +9.7 / +3.5 ps    +11.7 / +2.2 ps
IR drop, VDD / VSS                1.57% / 1.78%     1.55% / 1.79%
Shift IR drop, VDD / VSS          0.55% / 0.57%     0.50% / 0.65%
Clock pin slew at TT              33.1 ps           34.6 ps
Port register skew, clk, SS       not read          41.0 ps
Signal slew over the limit        none              none
SLVT share of cells               3.15%             3.10%
Hold buffers, share of area       3.14%             4.22%
Group means, spread               10.6 ps           18.1 ps
SRAM clock lead                   19.4 to 38.6 ps   1.2 to 44.1 ps
Starting utilization              54.00% (scan      58.62%
                                  flops as plain)
Utilization, final                67.23% / 68.15%   68.08% / 68.99%
Model check, largest difference   2.9 ps            2.7 ps
================================= ================= =================

The shares are ``scripts/cell_shares.tcl``'s, the group means ``scripts/clock_groups.tcl``'s (544.8
to 562.9 ps, against a limit of 20 ps), the SRAM clock leads ``scripts/sram_clock_lead.tcl``'s, the
shift IR drop ``scripts/shift_ir.tcl``'s, and the final utilization, without and with the spares,
``scripts/check_spares.tcl``'s. The spare check passed on the final database: 153 complete groups,
unmoved, unused and protected, in every region, and the largest distance from a standard cell to a
complete group 20.80 um, against 30 um. The model check compared 108 figures, the earliest and
latest pin of each interface and both clocks' insertion at SS, FF and TT, within 2.7 ps of flat
timing. The scan shift simulation, the four-state simulation, ``make script-cases`` and ``make
views-cases`` passed. The bench passed 18 of 18 items on the RTL and 20 of 20 on both netlists,
from three random starts and from all ones. Mutants: 29 of 30 of all logic and 18 of 20 of the
control logic, with survivors 4, 90 and 106. Coverage: 99.3% of lines and 98.7% of branches.

Hold at FF has 2.2 ps of margin, the least of any release, since the finish stage allows hold down
to 2 ps after its swaps. The group means lie 18.1 ps apart, near their 20 ps limit, and the SRAMs of
lanes 0 and 6 are clocked only 1.2 and 4.6 ps ahead of their collar registers, against the intended
40 ps. Neither is a sign-off check, and neither was traced.

The report excerpts are in ``reports_rel6.rst``. ``runs/layout.png`` was drawn from this run's
``final.def`` by ``scripts/layout_picture.py``.

Release run
===========

``signoff run signoff/dce.toml --release --out build/signoff/release`` ran in the clone at commit
8169c76 on this build folder, from 14:53 to 15:11, and gave:

::

    PASS  lock         2 of 2 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds one row of the project's own at 8169c76, the starting utilization, which
no sign-off check judges. Release 1.3 is commit 8169c76, tagged ``v1.3``.

Not in this release
===================

The starting utilization misses 54% within one point, since the frozen outline counted the scan
flops at the plain flops' size. The eco stage's route needed all three of its restarts on this run.
The register block's answer to a finished window access is written in two places of its handshake,
once for reset and once outside it, and the handshake run and ``run_reset_access`` both hold the
same check of a long core reset; both were left as they ran.
