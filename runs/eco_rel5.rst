===================================================
Run rel5: eco routing of the changed nets, trials
===================================================

Release 1.2's eco stage removes every wire after its repair and routes the block again: on run rel5
that route took most of the stage's 53 minutes, for 77,032 nets, where the repair had changed 831
nets and 419 cells. This record covers the trials of a route step that keeps every unchanged wire.
Each ran the eco stage's route step alone, in a scratch folder, on the database that the func step
wrote before routing (``eco_placed.odb``). Runs rel4 and rel5 wrote that database byte for byte the
same, so the trials on either are trials on rel5's.

1. The database before routing
==============================

The func step leaves 831 nets with two or more pins without a wire: the nets that the repair
changed, with those of the shift step. Six of them are clock nets. Three end on an SRAM pin, all on
the window's word 0 SRAM (``wd_in[16]``, ``wd_in[22]`` and ``wd_in[59]``), where run rel1's eco
stage had left violations that no later pass cleared. Every other net keeps the wire of the route
stage.

2. Trials
=========

========= ======== ============================================================================
Trial     Threads  Result
========= ======== ============================================================================
inc1      3        first pass: 2,171 violations in 20.1 min, after pin access; stopped by hand in
                   the second pass so that the release run's route had the memory (25 GB here)
inc2      3        first pass the same (2,171); the second pass stood at 1,074 violations at
                   60% when the kernel's out-of-memory killer ended it, while sign-off ran
                   beside it
========= ======== ============================================================================

The first pass, which routes the nets without wires and keeps the others, gave the same count in
both trials:

::

    [INFO DRT-0199]   Number of violations = 2171.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     62      0     42      0     39      0     23      0
    EOL                 30      0     32      0     32      0      9      0     19      0      0
    Metal Spacing       48      0     50      0     16      0      9      0     29      0      0
    Recheck             35      0     40      0     60      0     25      0     24      0      1
    Short              301     14    188      1    187      4     36      8    238      3      8
    eolKeepOut         204      0    119      0    139      0     36      0     60      0      0

No trial stopped on a pin without access points (DRT-1231), which run rel2's database had met.

3. Not yet run
==============

No trial has reached the end of the route, so the count of violations at its end, the nets that
the later passes routed again beside the changed ones, and the stage's time are not known. The
flow's eco stage is unchanged and still removes every wire.
