==================================
First whole sign-off run, run dce
==================================

1. Run
======

The routed database of run dce (``route.odb`` of commit 1ae31c2, detailed route of d379826) was
written out by ``flow/finish.tcl`` and streamed to GDS, and ``signoff run signoff/dce.toml`` ran on
it with every check in about 19 minutes. It was not recorded. The verdict was SIGNOFF FAIL, with 20
checks passed, as the table below shows by class.

=========== ====== =================================================================================
Check       Result Figure or cause
=========== ====== =================================================================================
gatesim     error  the netlists lack the RTL's ports cmd_valid, cmd_data and 13 more
power, ir   error  same cause
structure   fail   52 constant outputs, dma_desc[127:102] and ntx_desc[127:102]
crossings   fail   493 crossings with no entry in func, two entries with names that match nothing
slack       fail   setup -232.8 ps (1,056 endpoints), hold -167.7 ps at SS and -125.2 ps at FF in func,
                   hold -137.1 ps in shift
clocks      fail   port registers up to 231 ps from the mean (limit 50), clock pin slew 114.9 ps at TT
                   (limit 60)
electrical  fail   411 pins over the 320 ps slew limit at SS, one pin at 25.2 fF (limit 23.0)
record      error  no row for dce in runs/signoff.csv
drc, lvs    pass   drc on 58 of 288 windows, 44,105 markers in 17 rules that stock blocks break too
=========== ====== =================================================================================

2. Diagnosis
============

Synthesis split every bus port into single-bit ports (``splitnets -ports``), so the netlists had
ports such as ``\cmd_valid[0]`` and no ``cmd_valid``. The tools that run the bench on a netlist
found none of the RTL's bus ports, which also stopped the power and IR checks.

The flow's own timing of the routed block read 0 ps WNS, because ``flow/finish.tcl`` extracted
the wires but never read the SPEF back, so STA timed the block without wire loads. None of the
flow's stages applied the 5% on-chip variation that sign-off adds either. The worst setup path
runs from ``u_registers.access_address[4]`` through a string of ten load buffers to
``signature_word[41]``, and its last gates are x1 cells driving 21 and 25 fF of routed wire:

::

    1   20.6756    0.2638    0.1167    1.3711 ^ _063290_/Y (AO21x1_ASAP7_75t_L)
    1   24.9009    0.3236    0.1923    1.5634 ^ _063293_/Y (AND3x1_ASAP7_75t_L)
                                       -0.2328   slack (VIOLATED)

The worst hold path crosses from group 0 to group 3. Its capture clock passes a tree buffer that
drives 135 fF, because both clock pins of two scoreboard SRAMs (25 fF each) were hung directly on
that net of the tree:

::

    18  135.4850    0.2013    0.0944    0.5621 ^ clkbuf_5_7_0_u_clock_mux_3.clock_out_regs/Y
     9    8.7582    0.0403    0.2204    0.7825 ^ clkbuf_leaf_25_u_clock_mux_3.clock_out_regs/Y
                                       -0.1677   slack (VIOLATED)

The same late branch holds the scoreboard's port registers that break the port skew limit. The
clock-pin slew misses lie on leaf nets of up to 30 sinks within 50 um, the tree builder's own
clusters, such as the host DMA descriptor's output registers.

3. Fixes
========

The fixes went into the flow together (commit 604c752), and the flow was run again from synthesis.

- Synthesis keeps the bus ports, and the scripts that name ports take plain bus bits.
- ``set_variation`` in ``flow/config.tcl`` gives every repair stage sign-off's derates.
- The route stage repairs slew, capacitance, setup and hold on global-route parasitics before
  detailed routing, and the new eco stage repairs them again on extracted parasitics.
- Each SRAM gets a clock buffer of its own, fed two tree levels above its nearest registers.
- The trees are built from clusters of at most 16 sinks within 25 um.
- ``signoff/dce.toml`` lists the zero descriptor bits and the four-phase handshake's crossings.
- ``flow/finish.tcl`` reads its SPEF back for each corner before timing.
