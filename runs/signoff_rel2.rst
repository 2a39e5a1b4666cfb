=====================================================
Run rel2: release 1.1, ``make signoff`` in one go
=====================================================

Run rel2 is ``make signoff NUM_THREADS=12`` from an empty build folder in a fresh clone, started
once and run to its end in 2 h 57 min, with the detailed route and the eco stage under the router
lock (``DR_LOCK``). It is the first run whose ``make signoff`` rebuilt every stage to the GDS, the
eco stage included, wrote every hand-off view, ran every project script and ended with the whole
sign-off run, all in one start.

The clone was made at commit 0d19cd7. While the detailed route ran, it was fast-forwarded to commit
646f547, which changes only ``flow/views.tcl``, ``flow/views_lib.tcl`` and
``flow/views_model_check.tcl``. No stage that reads them had started: each stage copies
``flow/*.tcl`` when it starts, and no stage before the views sources the view scripts. Every stage
therefore ran on files equal to 646f547's, and release 1.1 names that commit. At 646f547 ``signoff/pending`` still held
rel1's model check row; the commit that records this run empties it. After the run, all 48 content
sums that make had recorded for the stages' inputs (``build/dce/sums``) were checked with
``md5sum -c`` in a fresh clone of the recording commit, and every one matched, the view scripts'
sums included.

Stage times
===========

========== ========== =============================================================
Stage      Time       Note
========== ========== =============================================================
synth      42 s
floorplan  13 s
pdn        44 s
place      39 s
repair     236 s
cts        677 s
hold       75 s
groute     648 s      0 overflow, 0.0 ps after its repair
route      2,146 s    0 violations, 27.8 GB peak
eco        2,765 s    full reroute on the guides 30 min, 0 violations
finish     197 s
views      1,214 s    sum of the view stages and the abstract case; libraries 190 to 199 s each
========== ========== =============================================================

The whole sign-off run took 1,578 s.

Sign-off
========

The sign-off run (``signoff run signoff/dce.toml --record``, the last step of ``make signoff``)
gave:

::

    SIGNOFF PASS dce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no locked copy beside the clone; ``signoff lock`` passes in the project's own
checkout. The release run on the same build folder and commit,
``signoff run signoff/dce.toml --release --out build/signoff/release``, gave:

::

    SIGNOFF PASS dce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check compared the run with ``runs/signoff.csv`` and passed 27 of 27 items.

Against run rel1
================

Every figure that the sign-off run wrote to ``runs/signoff.csv`` is the same as run rel1's: the file
was rewritten with the same content. The report excerpts (``reports_rel2.rst``) equal rel1's line
for line apart from the run's name and commit, so rel1's copy was removed. The eco stage gave the
same group trim (means 483.9, 521.2, 500.8 and 519.8 ps, then 517.0, 519.5, 530.2 and 515.7 ps on
the estimate), the same repair (910 nets, 450 cells, hold buffers 3.21%) and the same report (func
SS setup -11.7 to -0.8 ps, func FF hold -4.9 to +7.9 ps, shift FF hold -4.9 to +9.1 ps). Its route
step, which has had no retry since 0d19cd7, routed every net again in 30 min with no violation.
The finish stage moved the same 9 cells to SLVT.

================================= ========================= =========================
Figure                            rel1                      rel2
================================= ========================= =========================
Setup, worst at SS                +4.2 ps                   +4.2 ps
Hold, worst (shift at FF)         +7.8 ps                   +7.8 ps
Power, sustained window           44.9 mW                   44.9 mW
Cell area                         12,136 um2                12,136 um2
Model check, largest difference   5.0 ps, FAIL              1.3 ps, pass
``make signoff`` starts           four, last steps by hand  one
================================= ========================= =========================

The project's scripts gave the same figures as on rel1: the scan shift simulation passes on all 16
chains, the four-state simulation finds all 20 control outputs known after reset, SLVT is 2.88%
and hold buffers 3.21% of cell area, the group means are 517.3 to 530.9 ps (13.6 ps apart), the
SRAM clock pins lead their collars by 3.4 to 37.0 ps, and shift IR is 0.55% on VDD and 0.57% on
VSS. ``make script-cases`` and ``make views-cases`` passed inside ``make signoff``.

Model check
===========

On rel1 the latest arrival of ``cmd_ready[0]`` at SS was 5.0 ps later in the model than in flat
timing, at the 5.0 ps tolerance. It was traced on this run's databases in a scratch build folder,
with the view scripts run as the stages run them.

- On the clocked database (``hold.odb``, placement estimate) the old scripts read the same figure
  4.0 ps late. In the model session (derates off, scale factors on) the port arrival was 1,002.55 ps,
  and the model's table gives that value at 1.99 fF, which is the wire capacitance of the block's
  own net to the port. ``write_timing_model`` thus starts the table from the arrival timed with the
  constraints' 5 fF on the port and adds the driving cell's delay from 1.99 fF up to the index. At
  the integrator's load (5 fF plus the model pin's 1.99 fF) the 5 fF is counted twice: 7.7 ps at SS.
  The flat figure is 3.7 ps later than the model session's, from the 5% net derate, which the model
  did not carry, so the two errors met at +4.0 ps.
- ``views_lib.tcl`` now times the outputs with no load on the ports before it writes the model,
  and carries the net derate in run-time copies of the SPEF with every resistance scaled by 1.05
  (read with ``-max``) and 0.95 (``-min``). The copies are rejected when no resistance was scaled.

=========================================== ============ ============ ============ ============
Database, scripts                           SS output    largest,     largest,     side
                                            latest       SS           all corners
=========================================== ============ ============ ============ ============
rel1 final, old scripts                     +5.0 ps      5.0 ps       5.0 ps       not kept
rel2 clocked, old scripts                   +4.0 ps      4.4 ps       5.4 ps       mixed
rel2 clocked, port load off only            -4.8 ps      4.8 ps       5.7 ps       optimistic
rel2 clocked, port load off and net derate  +1.8 ps      3.3 ps       3.3 ps       pessimistic
rel2 routed (``route.odb``), new scripts    +0.9 ps      1.3 ps       1.3 ps       pessimistic
rel2 final, new scripts (``make views``)    +0.8 ps      1.1 ps       1.3 ps       pessimistic
=========================================== ============ ============ ============ ============

On the clocked database all three corners read the SS estimate of the wires, so its FF and TT rows
only show the mechanism. The scaled wires also change the slews at each load, which the net derate
does not, and that leaves every figure of the final models slightly on the pessimistic side. The
final report, ``build/dce/views/model_check.rpt``, reads at SS:

::

    corner  figure                                        flat     model    diff  model is     verdict
    SS      cmd_data[0] latest arrival, setup           1078.9    1078.2    -0.8  pessimistic  pass
    SS      cmd_data[0] earliest arrival, hold           286.9     287.8     0.9  pessimistic  pass
    SS      cmd_ready[0] latest arrival                  990.7     991.5     0.8  pessimistic  pass
    SS      cmd_ready[0] earliest arrival                703.6     702.8    -0.8  pessimistic  pass
    SS      clk insertion delay, earliest                368.9     368.4    -0.5               pass
    SS      clk insertion delay, latest                  542.7     543.7     1.1               pass
    SS      pclk insertion delay, earliest               138.6     138.1    -0.6               pass
    SS      pclk insertion delay, latest                 185.9     186.7     0.8               pass

At FF every figure is within 0.9 ps and at TT within 1.3 ps (clk latest insertion delay).

Not done
========

The 8 violations that the eco stage's incremental route left at SRAM pins on rel1 were not traced,
so the stage still routes every net again (30 min of its 46). The finish stage reads
``eco_after.spef``, which the Makefile does not list as an input of the stage.
