=====================================
Acklins-DCE integration notes
=====================================

1. Block
========

``dce`` is one flat ASAP7 block of 314.496 x 82.080 um with 14 SRAMs, clocked at 1.0 GHz. The chip
places four copies, one per handler cluster. Each copy is a 4:1 strip with its handler cluster on
the north long edge, the host DMA and network transmit fabrics on the south long edge, and APB and
test on the west edge. Copies share no signal, and each has its own APB window, fabric ports and
BIST.

The block is signed off at level ``dce`` (release 1.3, run rel6). Figures marked run rel6 come
from that run and its whole sign-off run; figures marked run rel5 or rel2 are release 1.2's or 1.1's.

2. Views
========

``make views`` writes the hand-off views from the final database of a run into
``build/<run>/views/``. The Liberty models, one corner per session, and the LEF abstract are written
from the extracted final database. The SDC read for them has no driving cells, so the input arcs
carry no driver that the chip would add a second time. The views are listed in the table below.

=============== ======================================================== =====================
View            Content                                                  Corners or modes
=============== ======================================================== =====================
GDS             routed block with the standard cell layouts. The SRAMs   one view
                have no layout in the kit and stay as their abstracts,
                so the chip merges their layout.
LEF abstract    outline, signal pins on M4 and M5, obstructions over     one view
                M1 to M7, and supply pins on the M8 and M9 straps where
                the bumps land
Liberty         late model (``dce_<corner>.lib``, read with ``-max``)    SS, TT, FF in func
                and early model (``dce_<corner>_early.lib``, read with
                ``-min``)
Netlists        final netlist, with and without supply pins              one view
SPEF            extracted parasitics of the routed block                 one per corner
SDC             constraints of the block, each exception with its reason func, mbist, shift
=============== ======================================================== =====================

The models carry the constraints' on-chip variation (5% on cells, 10% on the SRAMs) in their
tables, so the chip must not derate ``dce`` again. Each model is checked against flat timing of the
same database at every corner (``model_check.rpt``, tolerance 5 ps). On each interface (north, south,
APB and scan) the check takes the inputs with the smallest and the largest setup and hold
requirement and the outputs with the smallest and the largest latest and earliest arrival, and it
compares the clock insertion delays. On run rel6 every compared figure was within 2.7 ps, on run
rel5 within 2.9 ps, on run rel3 within 3.0 ps, and on run rel2's database, with the view scripts run again in a scratch folder,
within 3.5 ps.
``rst_n``, ``presetn`` and ``scan_in[3]`` are not compared. Their worst paths are bounded by
``set_max_delay -ignore_clock_latency``, and ``write_timing_model`` folds the capture clock's
insertion delay into their setup arcs, so the models accept them later than the block does by about
that delay (82 to 374 ps on rel2). The chip must bound them with its own maximum delay and must not
time them with the models' arcs. The models carry the cell derate in process scale factors and the net derate in wire resistance scaled
5% up (late) or down (early). Output arcs are made from arrivals timed with no load on the ports,
since the chip's timing adds the load it puts on each port. The SDC names leaf pins of the final
netlist as clock references, so it serves flat timing of the chip with the netlist, not timing with
the models.

The corners are given in the table below. The kit has one set of extraction rules, so the three SPEF
files carry the same parasitics (115.2 pF of wire capacitance at every corner, run rel6).

======== ======== ============ ========================================================
Corner   Supply   Temperature  Libraries
======== ======== ============ ========================================================
SS       0.63 V   100 C        standard cells, LVT, RVT and SLVT
TT       0.70 V   25 C         standard cells, LVT, RVT and SLVT
FF       0.77 V   0 C          standard cells, LVT, RVT and SLVT
SRAM     0.70 V   25 C         both SRAM views, the only corner of the kit, used at every
                               corner with a cell derate of 0.90 early and 1.10 late
======== ======== ============ ========================================================

Because the SRAM views exist at the typical corner only, every arc through an SRAM in the SS and FF
models is an estimate. The SRAM views ask 50 ps of setup and hold on every input at every corner.

3. Pins
=======

The pins are placed by edge as the table below shows. North and south pins are on M5 and west pins
on M4. The spans are the pin centres along the edge in run rel6, measured from the lower left
corner of the die; they are the same as run rel2's and rel5's.

======= ============================================================== ===== ====================
Edge    Pins                                                           Layer Span (um)
======= ============================================================== ===== ====================
north   ``cmd_valid``, ``cmd_data``, ``cmd_ready``, handler ``i``       M5    x 29.2 to 285.3
        above lane ``i``
north   ``evt_valid``, ``evt_done``, ``evt_error``                     M5    x 30.1 to 285.1
north   ``clk``, ``rst_n``                                             M5    x 157.1 and 157.3
south   ``dma_valid``, ``dma_desc``, ``dma_ready``, ``dma_cpl_valid``, M5    x 131.2 to 152.2
        ``dma_cpl``
south   ``ntx_valid``, ``ntx_desc``, ``ntx_ready``, ``ntx_cpl_valid``, M5    x 162.3 to 183.3
        ``ntx_cpl``
west    ``apb_*``, ``pclk``, ``presetn``                               M4    y 33.6 to 48.4
west    ``scan_out``, ``scan_clk0`` to ``scan_clk3``, ``test_mode``    M4    y 33.7 to 48.3
west    ``scan_in``, ``scan_en``                                       M4    y 78.9 to 81.2
======= ============================================================== ===== ====================

The external budgets are given in the table below. Each is the part of the cycle left outside the
pin, for inputs and outputs alike, with a minimum of 0. It is measured from the clock at the register
nearest the block's mean clock arrival (section 4).

============================== ==================== ========================================
Pins                           func and mbist       shift
============================== ==================== ========================================
north (``cmd_*``, ``evt_*``)   400 ps on ``clk``    4 ns on the clock of the lane's group
south (``dma_*``, ``ntx_*``)   500 ps on ``clk``    4 ns on ``scan_clk2`` (descriptors and
                                                    ready) or ``scan_clk3`` (completions)
APB (``apb_*``)                4 ns on ``pclk``     4 ns on ``scan_clk0``
``scan_in``, ``scan_out``      200 ps on ``clk``    4 ns on the clock of the chain's group
``rst_n``, ``presetn``         asynchronous         held at 1
``test_mode``, ``scan_en``     held at 0            held at 1
============================== ==================== ========================================

Inside the block this leaves 570 ps north, 470 ps south and 5.97 ns for APB after the 30 ps setup
uncertainty. Every pin is registered except ``dma_ready`` and ``ntx_ready``, which drive the enables
of the egress output register and skid buffer directly with about 430 ps left, so the fabrics must
send them from a flop. Sign-off times every input from a ``BUFx2_ASAP7_75t_R`` and every output into
5 fF. The chip must drive no weaker and load no heavier, or time the block from the Liberty with its
own drivers. In shift the tester holds the functional inputs still and ignores the functional
outputs. Completions and events are valid-only and are never stalled.

4. Clocks
=========

The clocks are given in the table below.

=============================== ============================ ===================== ===========
Clock                           Period                       Waveform (ns)         Modes
=============================== ============================ ===================== ===========
``clk``                         1.0 ns                       0, 0.5                func, mbist
``pclk``                        10 ns, asynchronous to clk   0, 5                  func, mbist
``scan_clk0`` to ``scan_clk3``  10 ns (100 MHz)              2.5g, 2.5g + 1.25     shift
=============================== ============================ ===================== ===========

The mean clock arrival at the block's registers, measured from the clock pin, is given in the table
below (run rel6, sign-off on extracted parasitics).

============== ======== ======== ========
Clock          SS       TT       FF
============== ======== ======== ========
``clk``        512 ps   353 ps   265 ps
``pclk``       246 ps   166 ps   121 ps
``scan_clk0``  480 ps   339 ps   261 ps
``scan_clk1``  460 ps   327 ps   253 ps
``scan_clk2``  582 ps   416 ps   322 ps
``scan_clk3``  566 ps   397 ps   303 ps
============== ======== ======== ========

The chip must balance the registers that face the block (handler cores and fabric ports) to the
block's mean register arrival, which is the ``clk`` pin plus about 510 ps at SS, and not to the pin.
Balanced to the pin, the block's outputs would lose about 510 ps of setup and its inputs about
510 ps of hold. Sign-off keeps the port registers within 50 ps of the mean, so that the budgets of
section 3 hold at every port, and run rel6 meets it (41.0 ps at most). ``clk`` feeds four group trees through their
clock muxes beside the pin, and the eco stage trims the group roots after routing. Their means are
within 20 ps (544.8 to 562.9 ps at SS with the 5% late derate, 18.1 ps apart, run rel6).

The shift waveforms are given in the table below. The four shift clocks must reach the pins of every
copy at 100 MHz with their offsets of 2.5 ns kept, because the package and grid are sized for one
group's edge at a time and not for a full-chip shift edge. The group trees add 460 to 582 ps at SS
(run rel6), so every edge still falls inside its own slot at the registers. Where copies share
shift clocks, the chip staggers the copies so that its own shift IR limit holds.

======== ========== ========== =============
Group    Rise (ns)  Fall (ns)  Slot (ns)
======== ========== ========== =============
0        0.00       1.25       0.0 to 2.5
1        2.50       3.75       2.5 to 5.0
2        5.00       6.25       5.0 to 7.5
3        7.50       8.75       7.5 to 10.0
======== ========== ========== =============

5. Resets
=========

Each domain has one reset pin, as the table below shows. Both pins are asynchronous to every clock
and may assert and release at any time. Each is synchronized on assertion and release by two flops
in its own domain, and every flop resets synchronously from the registered reset, so the domain's
clock must run while its reset is asserted. A reset takes effect only if its pin is low at a rising
edge of its domain's clock. The path from each pin to its synchronizer is bounded to 1 ns.

=========== ======== ======= ===========================================================
Pin         Domain   Active  Effect alone
=========== ======== ======= ===========================================================
``rst_n``   core     low     empties the queues, trackers, arbiter, window and splitter
                             stages, egress buffers and scoreboard live bits, clears the
                             message counters, engine enable bit and error log
                             (``STALE_COUNT``, ``REJECT_COUNT`` and ``LAST_REJECT``),
                             and stops BIST
``presetn`` APB      low     clears ``WIN_INDEX`` and ``WIN_DATA0`` to ``WIN_DATA3`` and
                             abandons any handshake in progress
=========== ======== ======= ===========================================================

A core reset keeps the window SRAM contents and every pclk register. While the core domain is in
reset, every ``cmd_ready``, ``dma_valid``, ``ntx_valid`` and ``evt_valid`` is low, completions are
ignored, and an APB access to a core register ends with ``apb_slverr``. Completions owed from before
the reset are dropped and counted as stale, so the fabrics must be drained before software sets the
engine enable bit again. An APB reset alone holds ``apb_ready`` low and leaves traffic through the
engine and the core registers unaffected. In ``test_mode`` each synchronizer passes its pin, and in
shift both pins are held at 1.

6. Power
========

The grid is fed from a bump array on a 50 um grid centred on the die, in two rows at half the die
height plus and minus 25 um. VDD and VSS alternate in a checkerboard, with a 16 um pad each. M8 and
M9 carry the grid from the bumps to the M7 mesh, and the supply pins are full-height M9 straps
1.6 um wide at a 10 um pitch for each net. The IR sources are the M9 points under each pad. The
pad centres are given in the table below in um from the lower left corner of the die (run rel6).

========= ========= ========= ========= ========= ========= =========
Row       x 32.248  x 82.248  x 132.248 x 182.248 x 232.248 x 282.248
========= ========= ========= ========= ========= ========= =========
y 66.040  VSS       VDD       VSS       VDD       VSS       VDD
y 16.040  VDD       VSS       VDD       VSS       VDD       VSS
========= ========= ========= ========= ========= ========= =========

Functional static IR drop must stay under 3% per rail at 1.25 times peak load, which sign-off
checks as 2.4% at peak load because static drop is linear in current. Shift static IR drop must stay
under 3% per rail with half the largest group's scan cells toggling and that edge's charge spread
over its 2.5 ns slot. These limits are the block's share of the chip's IR budget, because the drops
of the levels add, so the package, bumps and chip grid must fit in the chip's budget beside them.
Peak load has every queue busy with single-burst commands, completions every cycle, each 1R1W SRAM
at 1.5 mW and each single-port SRAM at 2.5 mW. The SRAM figures are estimates.

The measured figures are given in the table below. The supplies are ideal at the sources, ten
points along each M9 strap of the pad's net under each pad, and the drop is taken against 0.63 V
at SS. Run rel6 was read over the workload's sustained section at peak load, and its shift figure
with the same sources.

=================== ========== ================ ============================================
Figure              VDD        VSS              Note
=================== ========== ================ ============================================
functional IR drop  1.55%      1.79%, 11.3 mV   estimate, 45.2 mW, limit 2.4% (run rel6)
shift IR drop       0.50%      0.65%            limit 3%, group 3 with 2,067 of 4,133 scan
                                                cells toggling, 10.4 mA (run rel6)
=================== ========== ================ ============================================

The block's 45.2 mW contain 24.9 mW of SRAM power, counted from the specified estimates, so the
power figure and the functional IR drop are estimates.

7. Scan
=======

Every functional flop is a scan flop, and the flops form 16 chains in four groups. Chain ``c`` runs
from ``scan_in[c]`` to ``scan_out[c]`` in group ``c/4`` and shifts on ``scan_clk[c/4]``. No chain
leaves its group, and the four reset synchronizer flops are off the chains. In ``test_mode`` the
pclk domain runs on ``scan_clk0``. Scan shift leaves the window table undefined, so software loads it
again before it sets the enable bit. The chains are given in the table below (run rel6).

====== ========== ============== ============== =============
Group  Chains     Clock          Length         Chained flops
====== ========== ============== ============== =============
0      0 to 3     ``scan_clk0``  840 to 841     3,363
1      4 to 7     ``scan_clk1``  935 to 936     3,743
2      8 to 11    ``scan_clk2``  862 to 863     3,450
3      12 to 15   ``scan_clk3``  1,033 to 1,034 4,133
====== ========== ============== ============== =============

A load takes 1,034 shift cycles, or 10.3 us at 100 MHz. The test pins and their settings in each mode are given
in the table below.

================================ ======== ======== ============ ======================================
Pin                              func     mbist    shift        Function
================================ ======== ======== ============ ======================================
``test_mode``                    0        0        1            selects the shift clocks, bypasses the
                                                                reset synchronizers, disables the SRAMs
``scan_en``                      0        0        1            loads every flop from its chain
``scan_clk0`` to ``scan_clk3``   low      low      clocks       shift clock of group 0 to 3
``scan_in``, ``scan_out``        idle     idle     chain data   16 bits each
``clk``, ``pclk``                clocks   clocks   low          functional clocks
================================ ======== ======== ============ ======================================

8. Memory BIST
==============

BIST runs at speed on ``clk`` with ``test_mode`` at 0, on all 14 SRAMs in parallel. It is started
and read out through APB in the steps below.

1. Clear ``CONTROL`` bit 0 (0x004), the engine enable.
2. Wait until ``STATUS`` bit 1 (0x008, engine idle) is 1.
3. Write 1 to ``BIST_CONTROL`` bit 0 (0x040).
4. Poll ``BIST_STATUS`` (0x044) until bit 16 (done) is 1. A start with the enable set or the engine
   busy is refused, sets bit 18 and changes nothing else.
5. Read the pass bits, ``BIST_STATUS`` bits 13:0, and the signatures ``BIST_SIG_LO`` (0x080 + 8n)
   and ``BIST_SIG_HI`` (0x084 + 8n).
6. Reload the window table, which BIST overwrites, and set ``CONTROL`` bit 0 again.

The fault-free signature of every SRAM is ``64'hCD1C_91CD_08D5_9C0D``. SRAM ``n`` is numbered as
the table below shows.

======== ==========================================
n        SRAM
======== ==========================================
0 to 7   queue of lane 0 to 7
8, 9     window word 0, word 1
10, 11   scoreboard host DMA bank 0, bank 1
12, 13   scoreboard network bank 0, bank 1
======== ==========================================
