===================================================
Run rel5: eco routing of the changed nets, trials
===================================================

Release 1.2's eco stage removes every wire after its repair and routes the block again: on run rel5
the stage took 53 minutes, 35.6 of them in the detailed route of 77,032 nets, where the repair had
changed 831 nets and 419 cells. This record covers the route step that keeps every unchanged wire,
which ``flow/eco.tcl`` has used since release 1.2. The trials ran the eco stage, or its route step
alone, in scratch folders on run rel5's databases. Runs rel4 and rel5 wrote the database before
routing (``eco_placed.odb``) byte for byte the same, so trials on either are trials on rel5's.

1. The database before routing
==============================

The func step leaves 831 nets with two or more pins without a wire: the nets that the repair
changed, with those of the shift step. Six of them are clock nets. Three end on an SRAM pin, all on
the window's word 0 SRAM (``wd_in[16]``, ``wd_in[22]`` and ``wd_in[59]``). Every other net keeps the
wire of the route stage.

2. Trials
=========

========= ======== ============================================================================
Trial     Threads  Result
========= ======== ============================================================================
inc1      3        route step: first pass 2,171 violations in 20.1 min; stopped by hand in the
                   second pass so that the release run's route had the memory (25 GB here)
inc2      3        route step: first pass the same; the kernel's out-of-memory killer ended it
                   at 60% of the second pass (1,074 violations), while sign-off ran beside it
inc3      12       route step: first pass the same, second pass 88; the third pass stopped on a
                   pin without access points (DRT-1231). With that net's wire removed too, the
                   route ended with no violation after six passes
eco6      12       the whole eco stage from rel5's route database, then the finish stage: the
                   same stop, the net unwired by the stage, no violation, 48.4 min; the finish
                   stage met setup with hold +3.6 ps
========= ======== ============================================================================

The first pass routes the nets without wires and keeps the others. It gave the same count in every
trial:

::

    [INFO DRT-0199]   Number of violations = 2171.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     62      0     42      0     39      0     23      0
    EOL                 30      0     32      0     32      0      9      0     19      0      0
    Metal Spacing       48      0     50      0     16      0      9      0     29      0      0
    Recheck             35      0     40      0     60      0     25      0     24      0      1
    Short              301     14    188      1    187      4     36      8    238      3      8
    eolKeepOut         204      0    119      0    139      0     36      0     60      0      0

The passes after it work in windows around the violations. Of the 88 markers that the second pass
of inc3 wrote (``-drc_report_iter_step 1``), every one has a changed net among its sources: 70 with
one unchanged net, 9 with the supply rails and 9 between two changed nets. No marker lay between
unchanged wires alone.

3. Pin without access points
============================

The third pass of inc3's first start stopped on:

::

    [ERROR DRT-1231] Pin u_lane_4.free_taken_entry\[0\]$_DFF_P_/SI does not have access point

The net of that pin, ``_009401_``, was not changed by the repair. Run rel2's database met the same
message in the first pass, where it was traced to an unchanged wire that ends on a pin cut by the
edge of a routing window holding no access point of the pin (``eco_rel2.rst``). Here the pin's
geometry and the window were not read, so the same cause is likely but not shown; the third pass
works only in windows around violations, so the net presumably lay near one. The route step
cannot go on from there, since the session ends on the error before the router has written its
wires to the database, so the stage removes the wire of the named pin's net (the
new ``unwire`` step) and starts the route step again, up to three times, and its report names the
pins. odb names the pin as the log does, with the brackets of bus bits escaped; the first version
of the step took the escapes out and found no such pin, which was seen to fail before it was
mended. The second start of inc3, with 832 nets without wires, ran through:

============ ============= ==========
Pass         Violations    Time
============ ============= ==========
first        2,171         5.7 min
second       85            5.8 min
third        52            0.4 min
fourth       1             0.6 min
fifth        1             0.05 min
sixth        0             0.3 min
============ ============= ==========

4. Results
==========

The table compares rel5's eco stage (every wire removed) with the route step of inc3 and the whole
stage of eco6. Slack is extracted, in func, after the route.

==================================== ================ ================ ================
Figure                               rel5, full       inc3, route step eco6, stage
==================================== ================ ================ ================
Nets changed by the repair           831              831              831
Nets routed from no wire             77,032           832              832
Other nets the router routed again   all              37 (40)          37
Router violations at the end         0                0                0
Pins unwired for access (DRT-1231)   none             1                1
Detailed route, after pin access     35.6 min         12.9 min         13.0 min
Route step, with extraction          42.1 min         19.9 min         20.0 min
Eco stage                            53 min           not run          48.4 min
Setup at SS, WNS / TNS               -46.9 / -363.3   -33.4 / -434.2   -33.4 / -434.2
Hold at FF                           +7.3 ps          +8.4 ps          +8.4 ps
Slew and capacitance violators       none             none             none
==================================== ================ ================ ================

The stage counts the other nets by each wire's entry count and length before and after. A compare
run afterwards in a scratch session on inc3's database, which also took each wire's path length,
found 40 changed wires besides the changed nets and ``_009401_`` where the stage counted 37, so the
stage's count is a lower bound. Among the 40 are an SRAM read data net of the word 0 collar and the
port net ``ntx_desc[87]``.

Trial eco6 ran the stage as the flow runs it, with ``flow/eco.tcl`` as committed apart from the
comments on these figures and the count of nets left without wires, which the route step now takes
from the wire signatures that it already makes (the same nets: two or more pins, not supply). Its route step stopped at the same pin in the third pass, the stage
removed that net's wire and started the step again, and the second start gave inc3's result pass
for pass. The first start cost 17 min, so the stage took 48.4 min against rel5's 53. The finish
stage on eco6's database then took 6.9 min: 152 cells to SLVT in 5 rounds (48 flops and clock
gates), one restored for hold, no setup violation in its report on extracted parasitics, and hold
+3.6 ps in func and mbist and +6.8 ps in shift at FF. Sign-off did not run on it.

Setup after the incremental route reads 13.5 ps better than after the full reroute, since the
unchanged nets keep the wires that the route stage gave them, but its total is worse, since the
changed nets are routed around the wires that stay.

5. Not run and not done
=======================

- No ``make signoff`` has run with this eco stage, so no sign-off figure comes from it. Release 1.2
  (commit cdbb001) has the full reroute.
- The route is not limited to the changed nets: its passes after the first route unchanged
  neighbours of each violation again (37 to 40 nets on inc3). The router has no setting that keeps a
  net's wire fixed, and none was tried.
- The 8 violations at SRAM pins that run rel1's incremental route left were not traced: rel1's
  database is no longer at hand, and on rel5's database the three changed nets at SRAM pins routed
  with no violation left.
- The stop on a pin without access points costs a second start of the route step (about 24 min on
  eco6's first start). Which pins will stop it is not known ahead.
