===========================================
Run record: first synthesis and cell count
===========================================

The whole RTL was synthesized with ``make synth`` (Yosys with slang, ABC against the SS libraries
of the three threshold voltages) at two settings of ``TRACKER_ENTRIES``. The RTL was commit
``2827e64`` with the lane's tracker entries written as per-entry registers, and the setting changed
only in the top's parameter. The standard-cell counts from ``synth.rpt`` are given in the table
below. The 14 SRAMs are not counted.

=================== ======== ========== ============ ================ =============
``TRACKER_ENTRIES`` Cells    Flip-flops Clock gates  Cell area (um2)  Build folder
=================== ======== ========== ============ ================ =============
8                   59,096   13,896     64           8,670            ``build/te8``
6                   54,671   12,504     48           7,930            ``build/te6``
=================== ======== ========== ============ ================ =============

Each tracker entry costs about 2,200 cells over the eight lanes, most of it the 85 bits of the entry
and its two range compares against the next command. No legal setting reaches 50,000 cells: 6 is
the nearest and is also the floor that the throughput rule sets, so ``TRACKER_ENTRIES`` is now 6.
The cell area at 6 entries is 7,930 um2 against the plan's estimate of 7,500 um2, so the die grows
a little over the plan's 293 x 73 um outline.
