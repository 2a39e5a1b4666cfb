================================
Run rel1: eco stage in the chain
================================

Run rel1 is ``make signoff`` at 12 threads from an empty build folder, the first run with the eco
stage between the detailed route and the final views. Its stages up to the detailed route gave the
same figures as run dce5 (repair -11.7 ps, tree -27.3 ps, global route 0.0 ps after its repair,
detailed route with no violation), so the eco stage started from dce5's misses.

The tree stage balances the four group means on estimated clock wires, and the routed wires had
moved them 37.2 ps apart, which cost the worst setup path (group 3 to group 0). The eco stage now
trims the group roots on the extracted parasitics. One BUFx4 ahead of a group mux's functional
input adds about 30 ps at SS, and a group more than 15 ps before the latest gets one. The stage's
log gave:

::

    group means before trim: 483.9 521.2 500.8 519.8
    group 0 trim buffer 0: mean 517.0 ps against 521.2 ps
    group 2 trim buffer 0: mean 530.2 ps against 521.2 ps
    group means after trim: 517.0 519.5 530.2 515.7, spread 14.5 ps

These means use the placement estimate on the new nets. The shift clocks enter the muxes on other
inputs, so the shift trees are unchanged.

``make signoff`` was started three times in the same build folder, and the stages before the eco
stage ran once, in the first, at commit 5274e9b. The first start's eco stage began from the old
script and was stopped within a minute. The second (commit 96abe5c) trimmed the groups and
repaired as below, and its router stopped on a scan enable pin that the repair had not touched:

::

    [ERROR DRT-1231] Pin u_lane_7.next_command\[47\]$_DFFE_PP_/SE does not have access point

The route step ran again after that pin's net lost its wire, and passed pin access. Routing only
the 910 changed nets then ended with 8 violations, each between a new wire and an SRAM pin or the
supply straps beside it on M4 to M6, at the window word 0, lane 3, lane 5 and DMA bank 0 SRAMs.
Routing those 6 nets again ended with the same 8, as the 7 on run dce2 had. A second such round
was started, and its result was not kept. The third start
(commit 53ad941) ran the stage with a route step that removes every wire and routes the block
again on its guides, as the route stage does. It routed 76,943 nets with no violation in 38
minutes, and the whole stage took 58 minutes at 12 threads and peaked under 30 GB. The trim and
repair gave the same figures in the second and third starts.

The table below gives the stage's own figures on extracted parasitics, in ps, before and after it
(``eco.rpt``).

===== ====== ====== ======== ========
Mode  Corner Check  Before   After
===== ====== ====== ======== ========
func  SS     setup  -11.7    -0.8
func  SS     hold   -8.8     +11.3
func  FF     hold   -4.9     +7.9
shift SS     hold   +4.3     +24.4
shift FF     hold   -4.9     +9.1
===== ====== ====== ======== ========

The repair added 122 hold buffers in shift and 249 in func, 57 buffers for slew and capacitance,
and resized 11 cells. 450 cells are new, moved or resized, and the hold buffers and delay cells take
3.21% of the cell area. The last setup miss is one path of the core reset fan-out, from
``u_core_reset_sync.stage_port`` through 17 buffers to ``u_lane_7.u_queue_collar.data_q[43]``,
0.8 ps short at SS. Its launch register is clocked 533 ps after the edge and its capture register
447 ps after it.

Not done: the 8 violations of the incremental route were not traced to their cause (new cells
beside the SRAM pins, or the pin access of the changed nets), so every eco run now pays a full
detailed route.

After the run, the retry on DRT-1231 (the step that removes the wire of the pin's net) was taken
out of the stage, because the route step now removes every wire, so the retry has nothing left to
act on. The stage therefore differs from the one of commit 53ad941 that ran, and has not run since.
