=====================================
Acklins-DCE specification
=====================================

1. Design
=========

Acklins-DCE is the handler DMA and put command engine of one NIC cluster. Eight handler cores write
64-bit commands (host-write, remote-put, get) into their own queues. The engine checks each command
against its handler's outstanding commands and against a table of 128 windows, cuts it into burst
descriptors for the host DMA and network transmit fabrics, tracks it until its completion returns
and posts message events back to the handler. It is one flat ASAP7 block (top module ``dce``) at
1.0 GHz, with about 50,000 cells and 14 SRAMs. The chip places four copies, one per cluster.

A command flows north to south. It enters a handler lane on the north edge, is queued in the lane's
SRAM, is checked against the lane's ordering tracker, wins the round-robin arbiter, reads its window,
is cut into bursts by the splitter and leaves on the south edge. Completions enter on the south edge,
are looked up in the scoreboard, and free tracker entries and update message counters in the lanes.
Ports, registers and word formats are specified in the interface document.

2. Units
========

The RTL has one module per file. The units and their clock groups are listed in the table below.

================== ====== ================================================================ ===========
Unit               Copies Contents                                                         Group
================== ====== ================================================================ ===========
``dce_lane``       8      input register, queue SRAM, next and head registers, tracker,    ``i mod 4``
                          overlap and fence check, four message counters, event register
``dce_arbiter``    1      round-robin over eight requests, head bus register               1
``dce_window``     1      two single-port SRAMs, APB table slot, checks, address add       1
``dce_splitter``   1      burst cutting, port choice, tag request                          2
``dce_egress``     2      output register and two-entry skid buffer per port               2
``dce_scoreboard`` 1      four 1R1W SRAMs, tag ring and live bits per port, free broadcast 3
``dce_apb``        1      APB slave and pclk registers                                     pclk mux
``dce_registers``  1      core registers, handshake to the pclk side                       0
``dce_mbist``      1      BIST sequencer and LFSR; a collar with MISR beside each SRAM     0
================== ====== ================================================================ ===========

``TRACKER_ENTRIES`` (legal 6 to 12) sets the outstanding commands per handler. It was set once from
the first synthesis to come nearest 50,000 cells, and never below 6 (section 5). The first synthesis
gave 59,096 cells at 8 entries and 54,671 at 6, about 2,200 cells per entry, so the setting is 6, the
lowest legal value. The ``ID`` register reads ``0xDCE0_0106``. Keeping each unit's own copies of the
broadcast registers and mapping adders to fast carry networks later raised the count to 60,373 at 6
entries.

3. Pipeline and latency
=======================

Cycle 0 is the clock edge that samples a command beat. The first descriptor is valid at the egress
pins after edge 8, against a limit of 10 cycles, on an uncontended path. The stages are given in the
table below.

===== ==================================================================================
Edge  Stage
===== ==================================================================================
1     lane input register; an empty queue bypasses the SRAM into the next register
2     next register checked against the tracker and the head, result registered
3     head requests, arbiter grants, lane inserts the entry, head bus register loads
4     granted command enters the window stage's input queue
5     window SRAM read
6     window checks and 48-bit address add
7     first burst cut, tag allocated, scoreboard entry written
8     egress output register drives ``dma_valid`` or ``ntx_valid``
===== ==================================================================================

The count is 1 cycle per stage with no stage skipped, so the margin is 2 cycles. A busy queue adds
its SRAM read, and contention adds arbitration cycles. Neither counts against the uncontended limit.

4. Ordering
===========

Each lane holds the tracker entries of its own handler. An entry is allocated at grant and freed by
the command's completion or by a window reject. A head is granted only if an entry is free, it
overlaps no valid entry, and, for a fence, no entry is valid. Two commands overlap when they name the
same window and their target ranges intersect, or when their scratchpad ranges intersect in any
window. A range of length 0 is empty and intersects nothing, so a command of length 0 overlaps no
entry and an entry of length 0 overlaps no later command; the fence rule applies to it as to any
command. Ranges are compared with their carry bit, and the window stage rejects a scratchpad range
past 16 KB, so no range wraps. The check of the next command compares against every valid entry and
the current head, because the head is always inserted before the next command can be granted. A
freed entry is seen one cycle later. Up to three frees per cycle (two completions and one reject)
are all taken.

Windows that map the same memory are not ordered against each other. Software must fence between
them.

5. Throughput
=============

The sustained rate is one descriptor per cycle across both ports. The arbiter grants once per cycle,
and the window SRAMs serve one lookup per cycle. A lane can be granted on consecutive cycles, except
that the second command of a run into an empty lane is granted two cycles after the first. Later
ones follow back to back. An APB
window access takes one lookup slot. A stalled egress port stalls the splitter for both ports.

A tracker entry is held from grant until its completion, at least 10 cycles plus the fabric's
completion latency F. With single-burst commands from all eight handlers the rate is therefore at
most 8 x ``TRACKER_ENTRIES`` / (10 + F) descriptors per cycle. The rate is specified for F up to 32
cycles, the fabric model of the workload run. The bound for each legal setting is given in the
table below.

=================== ===================== ====================== ==================
``TRACKER_ENTRIES`` Bound at F = 32       Largest F at full rate Meets F = 32
=================== ===================== ====================== ==================
5 (not legal)       40 / 42 = 0.95        30                     no
6                   48 / 42 = 1.14        38                     yes
8                   64 / 42 = 1.52        54                     yes
12                  96 / 42 = 2.29        86                     yes
=================== ===================== ====================== ==================

``TRACKER_ENTRIES`` must therefore be at least 6 whatever the area allows. One handler alone is
limited to ``TRACKER_ENTRIES`` single-burst commands per completion loop. At most 8 x
``TRACKER_ENTRIES`` tags are live, so each port's 256-tag ring always holds a free tag.

6. Memories
===========

The block holds 14 SRAMs, each behind a wrapper and a BIST collar, as the table below shows.

========= ======================= ============= ========================================= ========================
Instances Macro                   Size (um)     Use                                       Place
========= ======================= ============= ========================================= ========================
8         ``fakeregfile_128x64``  8.36 x 33.6   command queue of lane ``i``               north edge, above lane
2         ``fakeram7_128x64``     16.72 x 21.6  window table, words 0 and 1               south centre
4         ``fakeregfile_128x64``  8.36 x 33.6   scoreboard, banks 0 and 1 of each port    south, by their port
========= ======================= ============= ========================================= ========================

Both clocks of a 1R1W macro are tied to its group clock. Write masks are tied to all ones. In
``test_mode`` every SRAM enable is forced inactive, so the SRAMs draw no current in shift. Every
macro stands in R0 or MY with its pin edge facing its logic, and the macros block M1 to M4 only.

The SRAM views ask 50 ps of setup and hold on every input at every corner, on about 1,900 inputs.
The SRAM clock pins are taken from their tree about 40 ps ahead of the registers that drive them,
which covers most of the hold requirement at the FF corner, and delay cells rather than buffer
chains fix the rest. The 40 ps come out of the setup budget of the SRAM input paths and are given
back on the read side. Hold buffers, the SRAM input delay cells included, must stay under 8% of
cell area.

7. Floorplan
============

The die is a 4:1 strip. The core area follows from the 54% starting utilization, counted as
standard cells plus macros over the core. The outline was derived once, at RTL freeze, from the
synthesized cell area, and is a fixed figure from then on. The derivation is given in the table
below.

=================================== =====================================================
Quantity                            Value
=================================== =====================================================
12 ``fakeregfile_128x64``           12 x 8.36 x 33.6 = 3,371 um2
2 ``fakeram7_128x64``               2 x 16.72 x 21.6 = 722 um2
Macros                              4,093 um2
Standard cells at freeze            8,931 um2 (synthesized netlist, plain flops)
Core at 54%                         (8,931 + 4,093) / 0.54 = 24,119 um2
Core outline at 4:1                 310.176 x 77.760 um (whole sites and rows)
Die, 2.16 um margin                 314.496 x 82.080 um = 25,813.8 um2
Scan flops                          14,630 x (0.3645 - 0.2916) = 1,067 um2 more
Starting utilization                (8,931 + 1,067 + 4,093) / 24,119 = 58.4%
=================================== =====================================================

The placed design must show a starting utilization of 54% within one point, with every cell at its
own size. The outline was frozen with each scan flop (``SDFHx1``, 0.3645 um2) counted at the size of
the plain flop that it replaces (``DFFHQNx1``, 0.2916 um2), so the placed design starts at about
58.4% and misses the figure. The outline stays frozen and the miss is an open item. A cell count
that moves further after freeze is a change of the outline and needs a new derivation.

The eight lanes sit side by side along the north edge at a pitch of one eighth of the width, each
queue SRAM against the north edge with its pins above it. The arbiter and window stage sit at the
centre, the splitter below them, the host DMA egress and its scoreboard pair south-west of centre
and the network ones south-east. APB and test pins are on the west edge. The head bus, the free
broadcast and the BIST bus run east to west in the middle band and over the SRAMs on M6. Hold
buffers for shift and the egress buses compete for the middle band, so chains are stitched with
few scan hops across it.

Signals route on M1 to M7. Standard cells use the M1 and M2 rails, straps run on M5 and M6, M7 is
the lowest mesh layer, and M8 and M9 carry the grid from a bump array at 50 um pitch. The bumps lie
in rows at half the die height plus and minus 25 um, with VDD and VSS alternating and a 16 um pad
each.

Spare cells
-----------

Four copies of the block go on the chip, so a logic fix found after the masks are made must go
into the metal and via layers alone. The block therefore carries groups of spare cells, placed
after placement repair and ahead of the clock tree. Each group holds the cells in the table below,
in RVT for low leakage, and about 1.4 um2 of area.

=========== ========================= ===== ======================================================
Kind        Cell                      Count Use
=========== ========================= ===== ======================================================
inverter    ``INVx2_ASAP7_75t_R``     2     inversion, polarity of a new term
NAND2       ``NAND2x1_ASAP7_75t_R``   2     gating, AND and OR terms with an inverter
NOR2        ``NOR2x1_ASAP7_75t_R``    2     gating, OR and AND terms with an inverter
buffer      ``BUFx4_ASAP7_75t_R``     1     a long fix wire, a delay
AOI22       ``AOI22x1_ASAP7_75t_R``   1     a two-way select or a qualified term
OAI22       ``OAI22x1_ASAP7_75t_R``   1     its dual
XOR2        ``XOR2x1_ASAP7_75t_R``    1     a conditional inversion, a compare bit
scan flop   ``SDFHx1_ASAP7_75t_R``    1     a new state bit
tie low     ``TIELOx1_ASAP7_75t_R``   1     holds every input of the group
=========== ========================= ===== ======================================================

The groups stand on a lattice of 29 columns and 7 rows over the core, 10.7 um by 11.5 um, whose
middle row lies on the middle band. A lattice point on an SRAM or its keep-out gets no group, which
leaves 153 groups of 12 cells, 1,836 cells and 220.8 um2 in all. Each cell of a group is placed on
the nearest free site within 8 um of its lattice point, with a free site on each side of it. The
groups are named ``spare_<region>_<n>_<kind>`` after the region of their lattice point, given in the
table below.

====================== =========================================================== ======
Region                 Lattice points                                              Groups
====================== =========================================================== ======
``lane0`` to ``lane7`` north of the middle band, in the lane's eighth of the width 57
``middle``             between the lane SRAMs and the scoreboard banks             29
``scoreboard_dma``     south, west of the DMA banks                                18
``egress_dma``         south, between the DMA banks and window word 0              12
``splitter``           south, between the outer edges of the two window words      7
``egress_ntx``         south, between window word 1 and the NTX banks              12
``scoreboard_ntx``     south, east of the NTX banks                                18
====================== =========================================================== ======

Every input of a group, the flop's clock, data, scan input and scan enable included, is held low by
the group's tie cell, and every output is open. The cells are fixed and dont_touch, and so is the
tie net, so that no repair, hold fix, threshold swap or later placement moves, resizes or uses
them. Spares join no scan chain and no clock tree. A spare flop on the tree would draw clock power
in every copy and add a sink to the balanced group trees, and a dont_touch sink stops the tree
builder. Its clock pin is therefore tied low with the rest of its inputs.

A metal-only fix takes its cells from the complete group nearest to the logic it changes, and from
the next nearest when one group is not enough. It cuts the pins it needs from the tie net, wires
them and the outputs in the metal and via layers, and leaves the rest of the group tied. A spare flop
that is used gets its clock from the nearest leaf net of the tree of its register's clock group,
and its scan input and enable stay tied, so the new bit is not scanned. No standard cell may lie
more than 30 um (Manhattan) from the centre of a complete group, which keeps every fix wire short.
The distance is measured on the final database by a project script.

8. Power
========

Functional static IR drop must stay under 3% per rail at 1.25 times peak load. Peak load has every
queue busy with single-burst commands, completions every cycle, each 1R1W SRAM at 1.5 mW and each
single-port SRAM at 2.5 mW (both estimates). Static drop is linear in current, so the limit at peak
load is 3% / 1.25 = 2.4%, and sign-off checks 2.4% at peak. The kit's SRAM views carry placeholder
power tables, so the flow gives sign-off a run-time copy of each view without its internal power
groups, and each SRAM counts its estimate alone. IR figures that rest on those estimates are
estimates.

Shift static IR drop must stay under 3% per rail with half the largest group's scan cells toggling
and that edge's charge spread over its 2.5 ns slot. In a chip hierarchy the limit is shared with
the chip grid, because the drops add.

9. Clocking
===========

The clocks are given in the table below.

=============================== ============================ ===================== ===========
Clock                           Period                       Waveform (ns)         Modes
=============================== ============================ ===================== ===========
``clk``                         1.0 ns                       0, 0.5                func, mbist
``pclk``                        10 ns, asynchronous to clk   0, 5                  func, mbist
``scan_clk0`` to ``scan_clk3``  10 ns                        2.5g, 2.5g + 1.25     shift
=============================== ============================ ===================== ===========

The shift waveforms of the four groups are given in the table below. Each group's rising and falling
edges fall inside its own 2.5 ns slot, so no two groups share an edge. The package and grid are sized
for functional current, not for a full-chip shift edge.

======== ========= ========== ===========
Group    Rise (ns) Fall (ns)  Slot (ns)
======== ========= ========== ===========
0        0.00      1.25       0.0 to 2.5
1        2.50      3.75       2.5 to 5.0
2        5.00      6.25       5.0 to 7.5
3        7.50      8.75       7.5 to 10.0
======== ========= ========== ===========

Each core group has a ``dce_clock_mux`` that selects ``clk`` or ``scan_clk[g]`` on ``test_mode``,
and the pclk domain has one that selects ``pclk`` or ``scan_clk0``. Lane ``i`` is in group ``i mod 4``.
The arbiter and window stage are in group 1, the splitter and egress in group 2, the scoreboard in
group 3, and the core registers and BIST sequencer in group 0. Each collar follows its SRAM's group.
The four core muxes sit beside the ``clk`` pin and each drives its own tree. The flow balances the
four insertion delays to within 20 ps.

The port budgets are derived in the table below from the 1.0 ns period, the 30 ps setup uncertainty
and the external delay at each edge.

============================= ============ ================== ===============================
Ports                         External     Internal budget    Note
============================= ============ ================== ===============================
north (``cmd_*``, ``evt_*``)   400 ps       570 ps             1000 - 400 - 30
south (``dma_*``, ``ntx_*``)   500 ps       470 ps             1000 - 500 - 30
``dma_ready``, ``ntx_ready``   500 ps       about 430 ps       after setup of the enabled flops
APB                           4 ns         5.97 ns            10 - 4 - 0.03
============================= ============ ================== ===============================

Every port is registered at the pin except ``dma_ready`` and ``ntx_ready``, which drive the enables of
the egress output register and skid buffer directly. A registered ready would drop or repeat a
descriptor.

10. Resets
==========

Each domain has one reset pin (``rst_n`` for the core, ``presetn`` for APB). ``dce_reset_sync``
synchronizes each pin on both assertion and release with two flops in its own domain, and every flop
resets synchronously from the registered reset. In ``test_mode`` the synchronizer output is the pin
itself. The port gates (``cmd_ready``, ``dma_valid``, ``ntx_valid``, ``evt_valid`` and ``apb_ready``)
are the pin flop ANDed with the registered inverse reset of their domain. A port is therefore idle
from the first edge at which its domain is seen in reset until the first edge after the domain
leaves reset, and no port accepts a transfer while the logic behind it is in reset. A beat
transferred on the edge at which reset is first seen is discarded with the rest of the queue.

A core reset alone empties the queues, next and head registers, trackers, arbiter, window and
splitter stages, egress buffers, scoreboard live bits, message counters and marker flags. It stops
BIST, clears the engine enable bit and clears the error log (``STALE_COUNT``, ``REJECT_COUNT`` and
``LAST_REJECT``). It leaves the window SRAM contents and every pclk register. While the core domain is in reset, every ``cmd_ready``, ``dma_valid``,
``ntx_valid`` and ``evt_valid`` is low, completions are ignored, and an APB access to a core
register ends with ``apb_slverr`` (reads return 0).

The core side alone decides an APB core access that meets a core reset, and answers every request,
in reset too. An access that it performed before the reset ends normally, once, with its read data,
since the answer is held until the request falls. A window write whose SRAM edge meets the reset
lands and is answered as performed. A request that the core side sees in reset, or had taken but
not performed, ends with ``apb_slverr`` and is never performed, now or later. A request that reaches
the core side after the reset is performed normally. Completions owed from
before the reset are for tags that are no longer live, so they are dropped and counted as stale.

An APB reset alone clears the pclk registers (``WIN_INDEX``, ``WIN_DATA0`` to ``WIN_DATA3``) and
abandons any handshake in progress. ``apb_ready`` is low while the pclk domain is in reset. The
handshake is four-phase, so the core side returns to idle. Traffic through the engine goes on
unaffected, and the core registers keep their values. Whether an abandoned access to a core register
was performed is not reported, so software reads the register back after the reset.

11. Engine enable and BIST
==========================

``CONTROL`` bit 0 enables the engine. It is 0 after a core reset and is cleared when BIST starts. A
``CONTROL`` write while BIST runs ends with ``apb_slverr`` and leaves the bit at 0.
While it is 0 every ``cmd_ready`` is low, queued commands still drain, and completions of live tags
are processed normally. Only a completion whose tag is not live is dropped and counted. Software
drains the fabrics, loads the window table and then sets the bit. The engine cannot see completions
still owed by a fabric, so software takes the drain from the fabric's own status before it sets the
bit.

BIST runs at speed on ``clk`` on all 14 SRAMs in parallel. It starts only if the enable bit is 0 and
the engine is idle and BIST is not running. The engine is idle with every lane's input, queue, next
and head empty, trackers empty, arbiter bus, window, splitter and egress empty, no live tag and no
completion in the scoreboard's lookup. ``STATUS`` bit 1 is this idle condition, so it reads 1 while
BIST runs. Otherwise the start is refused, a second start while BIST runs included, and nothing else
changes. The generator and compactor follow "Test Pattern Generation: LFSR Principle, Pseudo-Random
and Weighted Random Patterns", section 3.1, and "Test Pattern Generation: LFSR, Pseudo-Random,
Weighted Random and Deterministic Patterns Combined with BIST", section 4.4. The background is a
64-bit Fibonacci LFSR with polynomial x^64 + x^63 + x^61 + x^60 + 1
and seed ``64'h0123_4567_89AB_CDEF``. Over addresses 0 to 127 in ascending order, pass 1 writes the
LFSR word, pass 2 reads and checks it and writes its complement, and pass 3 reads and checks the
complement. Each collar compacts the 256 read words in a 64-bit Galois MISR cleared at start, with
next = {sig[62:0], 0} xor (sig[63] ? ``64'hB000_0000_0000_0001`` : 0) xor data. The fault-free
signature of every SRAM is ``64'hCD1C_91CD_08D5_9C0D``. BIST overwrites the window table, which
software reloads afterwards.

12. Decisions of the second review
==================================

A second review of the plan fixed the five decisions in the table below. They are part of this
specification.

=== ============================== ===================================================================
No  Subject                        Decision
=== ============================== ===================================================================
1   end-of-message marker          Opcode 3 is a marker for the counter in bits 60:59. It is consumed
                                   in the lane input register and is never queued, granted or counted.
                                   It sets the counter's marker flag. The counter's event register is
                                   loaded on the edge after the first edge after which the flag is set
                                   and the count is zero. The event clears the marker and error flags. Without
                                   a marker no event is posted.
2   completions while disabled     With the enable bit at 0, completions of live tags are processed
                                   normally. Only a completion of a tag that is not live is dropped and
                                   counted.
3   reset assertion synchronized   Each reset is synchronized on assertion and release, and the port
                                   gates use the registered reset (section 10).
4   skip-live tag allocation       Right after each allocation the port searches forward from the
                                   allocated tag and keeps the first free tag that it finds until it
                                   is used. A tag freed behind the search is taken when the ring comes
                                   round again. A slow completion holds only its own tag.
5   APB handshake after core reset The core side answers every request, in reset too, and needs the
                                   synchronized request low before it accepts a new one. A request
                                   that it sees in reset, or had taken but not performed, ends with
                                   ``apb_slverr`` (section 10).
=== ============================== ===================================================================

13. Protocol models
===================

The ordering and completion protocol is model-checked in Murphi. ``make model`` runs both models
with rumur outside CI. The models are listed in the table below.

===================== ===================================================================================
Model                 Scope and checks
===================== ===================================================================================
``model/tracker.m``   The lane tracker pipeline cycle by cycle, at one handler with three entries, two
                      windows and three scratchpad ranges, so that two completions and a reject free
                      entries in one cycle. It has the next and head registers, the tracker and the
                      one-cycle-late free, with only the stalls and bypasses stated here. It checks that
                      no two overlapping commands of a handler are outstanding, that a fence is granted
                      only with its handler idle, and that nothing deadlocks while completions arrive.
``model/messages.m``  The command, completion, marker and event messages with tag allocation and live
                      bits, including a core reset with completions still owed. A message that a state
                      does not expect is an error. It checks that every command completes exactly once,
                      that no completion frees a reissued tag, that each marker yields exactly one event
                      after its count reaches zero, and that nothing deadlocks.
===================== ===================================================================================

Findings. Both models pass at four threads, with the figures in the table below. In the tracker model a
command names one window, one of two target cells and one of three scratchpad cells, and two of the
fourteen command kinds are fences. Three scratchpad cells are needed, because every command has a
scratchpad range and three entries can only be held together by three disjoint commands. The model
leaves out the input register, queue and prefetch buffer, the counters, the other lanes, the window
and fabric latency, longer ranges and the byte arithmetic of the compare, and it folds the two
completion streams and the reject into one registered set of freed entries. A fence is checked
against earlier commands only, as the command word defines it, so a later disjoint command is granted
on the edge after the fence while the fence is still outstanding (fence on window 0 at offset 0, then
a host-write on window 0 at offset 4096 with its own scratchpad range, both granted on consecutive
cycles before the fence completes). Without the masking of the block mask by the valid bits the
model stops in a deadlock, which shows that the progress check works. The messages model has one
handler, one port, two counters, two tracker entries, a ring of four tags and up to two core resets,
and takes each message as one step, so the lane, window, splitter and scoreboard latencies are left
out. The drain rule is modelled as software setting the enable bit only with the fabric empty. With
the rule removed the model finds a stale completion that frees a reissued tag: enable the engine,
send a host-write on counter 0 (DMA tag 0), assert the core reset before its completion, set the
enable bit again at once, send a second host-write on counter 0 (tag 0 again, because the ring
restarts at 0), then return the completion of the first command. It frees the entry of the second
command and decrements counter 0, and the true completion of the second command is counted stale.
With the rule restored no error is found. Both sequences are directed bench tests, in the
``resets`` and ``ordering`` runs.

The model runs are listed in the table below.

===================== ================ ============== ====== =========================================
Run                   States           Rules fired    Time   Result
===================== ================ ============== ====== =========================================
``model/tracker.m``   535,725          5,426,791      97 s   no error, both liveness properties hold
``model/messages.m``  116,660          832,074        1 s    no error, liveness holds
messages, no drain    4,685            15,641         0 s    stale completion frees a reissued tag
===================== ================ ============== ====== =========================================
