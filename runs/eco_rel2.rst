=====================================================
Run rel2: eco routing of the changed nets only
=====================================================

The eco stage repairs the routed block on extracted parasitics. On run rel2 its repair changed 910
nets and 450 cells, and its route step then removed all 76,943 wires and routed the block again on
its guides. That detailed route took 30.1 min of the stage's 46.1 min at 12 threads and ended with
no violation. This record covers the attempt to route only the changed nets, on a copy of rel2's
``eco_placed.odb`` at 8 threads. No version of it reached zero violations, so ``flow/eco.tcl`` is
left as it was (the full reroute).

1. Reproduction
===============

The route step of commit 96abe5c was run on the database as the func step left it, with every
unchanged wire in place. Its first pass routes the nets without wires and keeps the others (rip-up
mode 3), and the passes after it work only around the violations. The first run stopped in its
first pass on a net that the repair had not touched, as the rel1 stage had:

::

    [ERROR DRT-1231] Pin u_lane_7.next_command\[47\]$_DFFE_PP_/SE does not have access point

Once that pin's net (``net9197``) had lost its wire, pin access took 5.3 min and the first pass
8.3 min, and the pass left the violations below. The same count came out of two runs.

::

    [INFO DRT-0199]   Number of violations = 3542.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0    102      0     55      0     42      0     11      0
    EOL                 85      0     32      0     44      0      6      0     21      0      0
    Metal Spacing       98      0    232      0    126      0    104      0     73      0      0
    Recheck             54      0     30      0     28      0     33      0     13      0      0
    Short              390     15    262      8    325     10     89      8    248      0      7
    eolKeepOut         433      0    133      0    310      0     34      0     81      0      0

The second pass stood at 2,135 violations at 90% after 11.3 min, when the run ended without a
message while another flow run was waiting for the router lock. It ended before
``drt::step_end``, so it wrote no marker report. The violations of the incremental first pass are
spread over M2 to M6, about four per routed net, against 0.4 per net in the first pass of the full
reroute (30,227 for 76,943 nets).

2. Pin without access points
============================

The stop on DRT-1231 does not come from the repair. No cell within 3 um of
``u_lane_7.next_command[47]`` was new, moved or resized, and its filler was placed as before. The
scan enable pin of the SDFHx1 includes an M2 bar from x = 270.319 to 271.337 um. Its access point
in the database is at the bar's left end, where the old wire of ``net9197`` lands with a VIA12
(270.319 to 270.347 um). The same wire also runs onto the right end of the bar, on M2 from
x = 271.305 um. The first pass cuts the block into windows of 7 gcells (3.99 um), so one window
edge falls at x = 68 x 3.99 = 271.320 um, across the pin, and one M2 piece of the old wire ends
exactly there. The window to the right holds the wire's end on the pin but no access point of
that pin, and the router stops. With the wire removed, the net is routed again from its access
point and the pass goes on.

3. SRAM pins
============

Each SRAM pin is a 24 nm square on M4 at the macro edge, 0.144 um from the next, and the macro
blocks M1 to M4 over its whole area. The router's pin access gives every SRAM pin planar access
along M4 only (2,376 planar access points, no via access). Seven pins belong to changed nets, as
listed below.

========================================== ======================== ============
Net                                        SRAM                     Pin
========================================== ======================== ============
u_window.u_word0_collar.sram_read_data[30] u_window.u_word0         rd_out[30]
net14801                                   u_window.u_word0         wd_in[11]
net13966                                   u_scoreboard.u_ntx_bank1 wen_in
net14898                                   u_scoreboard.u_ntx_bank0 wen_in
net14811                                   u_scoreboard.u_dma_bank0 raddr_in[3]
net14812                                   u_scoreboard.u_dma_bank1 waddr_in[2]
net14819                                   u_scoreboard.u_dma_bank1 wdata_in[52]
========================================== ======================== ============

The wires and guides around these pins show how the escape strip before an SRAM edge is used.
The old wire of ``rd_out[30]`` ran 0.17 um along its M4 track and went up at x = 151.40 um through
M5 to M6, on an M5 track that no other wire crossed at that height. The unchanged ``dma_desc[39]``
holds the same M4 track from 0.34 um off the edge (its VIA45 at 151.573 um). The new guide of the
net keeps M3 and M4 in the pin's gcell and turns down on M3, where the tracks that cross the pin's
track within those 0.34 um carry five other nets. The new guide of ``net13966`` runs on M5 for
6.8 um in the gcell column 0.10 to 0.67 um before the ntx bank 1 pins, across their escapes, and
``net14898`` shares that column. The global route of the func step evidently counted capacity
there, since each escape takes only a short M4 stub and two vias.

These findings come from the wires and guides of the database. The router's markers at the SRAM
pins were not read, because no run wrote its marker report, so the rule and layer of each SRAM
violation on rel2 are not known. Run rel1 had ended with 8 violations at the word 0, lane 3, lane
5 and DMA bank 0 SRAMs on M4 to M6.

4. Fix tried
============

Two changes were made to the func step. First, the unchanged signal nets with wires in the way lost
them and were routed with the changed nets. These were nets with M2, VIA12 or VIA23 within 40 nm of
the bounding box of a pin of a new, moved or resized cell, because pin access ignores wires and the
route stage had run M2 over the fillers there. So were nets with M3 to M6 in the 1 um strip before
a changed net's SRAM pin. Clock nets kept their wires. Second, the global router kept only 30% of its M3 to M5 capacity in a
1 um strip along each SRAM's pin edge. The func step took 256 s. It found 1,214 such nets and 40
clock nets beside them, and its global route left one gcell with an overflow of 1 in the lane 6
strip. The new guide of ``net13966`` went over the macro on M5 instead of along the strip. The
route then started with 2,125 nets without wires (910 changed, 1,214 beside them and ``net9197``).
Its first pass left many more violations than before:

::

    [INFO DRT-0199]   Number of violations = 12319.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1269     50   1064     29   1140     25    272     22    582      8     24
    eolKeepOut           0   1387      0    685      0   1155      0    100      0    210      0     12

The second pass stood at 10,562 violations at 50%, when this run was also ended from outside as
the other flow run's eco stage took the lock (signal 15). Routing the neighbours with the changed
nets multiplied the first pass's violations by 2 to 4 on every layer from M2 to M6 (3.5 in all), so
this fix goes the wrong way and was taken out again.

5. Results
==========

The table below compares the stage's full reroute with the two incremental routes on rel2's
database. Times are those of the detailed route itself.

================================ ================ ================ ==================
Figure                           Full reroute     Changed nets     With neighbours
================================ ================ ================ ==================
Threads                          12               8                8
Nets changed by the repair       910              910              910
Nets routed                      76,943           911              2,125
Violations after the first pass  30,227           3,542            12,319
Violations after the second pass 4,802            2,135 at 90%     10,562 at 50%
Violations at the end            0                not reached      not reached
Pin access                       2.8 min          5.3 min          4.3 min
First pass                       9.1 min          8.3 min          8.5 min
Detailed route                   30.1 min         stopped          stopped
Eco stage                        46.1 min         not run          not run
================================ ================ ================ ==================

At 8 threads each pass of an incremental route takes as long as a pass of the full reroute at 12
threads, apparently because every routing window of the block is set up with its wires whatever
the number of nets to route. An incremental route would beat the full reroute only if it ended within about two
passes after the first, and neither version came near that.

6. Not run
==========

Neither incremental route reached its end, so no marker report was read and no violation at an
SRAM pin on rel2 was identified by the router. The passes after the first used the costs of
commit 96abe5c's route step, with no fixed-shape cost, and a higher fixed-shape cost was not tried.
No incremental route ran past its second pass. The eco stage as a whole, and its extraction and
timing after the route, were not run with any of these changes. Run rel2 contains no spare cells
(``spare_<region>_<n>_<kind>``), so none was exercised. ``flow/eco.tcl`` is unchanged, and the
stage still removes every wire and routes the block again.
