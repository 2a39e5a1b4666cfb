=====================================
Acklins-DCE integration notes
=====================================

1. Placement in the chip
========================

The chip carries four copies of ``dce``, one per handler cluster of eight cores. Each copy is a 4:1
strip placed between its handler cluster, on the north long edge, and the host DMA and network
transmit fabric, on the south long edge. APB and test pins are on the west edge. Copies share no
signal. Each copy has its own APB window, its own fabric ports and its own BIST.

2. Clocks
=========

The clocks of one copy are given in the table below.

=============================== ============== =============================================================
Clock                           Period         Source
=============================== ============== =============================================================
``clk``                         1.0 ns         core clock of the cluster, pin on the north edge near centre
``pclk``                        10 ns          APB clock, asynchronous to ``clk``
``scan_clk0`` to ``scan_clk3``  10 ns          shift clocks, rising at 2.5g ns and falling 1.25 ns later
=============================== ============== =============================================================

The four shift clocks must reach each copy with their 2.5 ns offsets kept, because the grid is sized
for one group's edge at a time. Where copies share shift clocks, the chip offsets or staggers them so
that the chip-level shift IR stays within its own limit. The block's IR limits are its share of the
chip's, because the drops of the levels add.

3. Resets
=========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, may assert and
release at any time, and are synchronized inside on both edges. The effect of each reset alone is
given in the specification. After a core reset the engine enable bit is 0 and the window table
keeps its contents. Both resets must be held inactive in shift.

4. Ports by edge
================

The ports are grouped by edge in the table below. The external delays are the block's budgets.

======= ================================================================ ============== ==========
Edge    Ports                                                            Connects to    External
======= ================================================================ ============== ==========
north   ``cmd_valid``, ``cmd_data``, ``cmd_ready`` above each lane       handler cores  400 ps
north   ``evt_valid``, ``evt_done``, ``evt_error``                       handler cores  400 ps
north   ``clk``, ``rst_n`` near centre                                   cluster clock
south   ``dma_*``, west half                                             host DMA       500 ps
south   ``ntx_*``, east half                                             network        500 ps
west    ``apb_*``, ``pclk``, ``presetn``                                 APB            4 ns
west    ``test_mode``, ``scan_en``, ``scan_clk0`` to ``3``, ``scan_in``, chip test      4 ns
        ``scan_out``
======= ================================================================ ============== ==========

Every port is registered at the pin except ``dma_ready`` and ``ntx_ready``, which reach the egress
register enables within about 430 ps. The fabric must send ``dma_ready`` and ``ntx_ready`` from a
flop. Completions must never be stalled, and each fabric sends one completion per command after it
has accepted the command's last burst.

5. Scan and memory BIST
=======================

In shift, ``test_mode`` and ``scan_en`` are 1, the four groups shift on their own clocks, and both
resets are held inactive. There are 16 chains, chain ``c`` in group ``c/4``. In ``test_mode`` the
reset synchronizers pass their pins, and every SRAM enable is forced inactive.

Memory BIST runs at speed on ``clk`` with ``test_mode`` at 0. Software starts it through APB and
reads the pass bits and signatures. The fault-free signature of every SRAM is
``64'hCD1C_91CD_08D5_9C0D``.

6. Software sequence
====================

The steps below bring a copy into service after a core reset, and after BIST.

1. Drain the fabrics, so that no completion from before the reset is still owed.
2. Clear ``STALE_COUNT`` and ``REJECT_COUNT``.
3. Load every window that will be used: write ``WIN_INDEX`` and ``WIN_DATA0`` to ``WIN_DATA3``,
   then write 1 to ``WIN_COMMAND``. Write the valid bit 0 in unused windows.
4. Set ``CONTROL`` bit 0.

To run BIST, clear ``CONTROL`` bit 0, wait until ``STATUS`` bit 1 (idle) is 1, write 1 to
``BIST_CONTROL``, and poll ``BIST_STATUS`` until bit 16 (done) is 1. A start with the engine busy
sets bit 18 (refused). Then reload the window table and enable the engine again.

A window is changed only while no command in flight uses it. A counter is reused only after its
event.
