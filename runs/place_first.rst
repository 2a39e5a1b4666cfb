=====================================
First placement of the full design
=====================================

1. Run
======

The first run of the complete RTL went from synthesis through floorplan, power grid, scan swap, global
placement and placement repair, at ``NUM_THREADS=8`` with the slow-corner views, timed in ``func``.
The RTL was a copy of ``rtl/`` taken when the lane, window and scoreboard units had landed. It was
built with the commands below, and every stage kept its database.

::

    make synth BUILD=build/flowB
    make repair BUILD=build/flowB
    make check check-cases BUILD=build/flowB
    signoff run signoff/dce.toml --early build/flowB/place.odb

Synthesis gave 54,896 standard cells (7,948 um2) and 14 SRAMs, with 12,504 flops, all of them
``DFFHQNx1`` and all swapped to ``SDFHx1`` ahead of placement. The floorplan sized the die from that
area at 54% utilization, as the table below shows.

=================== ===========================
Quantity            Value
=================== ===========================
Die                 302.508 x 79.110 um
Die area            23,931.4 um2
Core                298.188 x 74.790 um (3.99:1)
Standard cells      7,948.2 um2
SRAMs               4,093.1 um2
Utilization         53.99%
=================== ===========================

2. Results
==========

The slack figures at the SS corner are given in the table below. Placement is timed with placement
parasitics and ideal clocks. Before repair, the unbuffered high-fanout nets (register address, resets,
scan enable) dominate every path.

================ ============= ============== ============ =============
Stage            func WNS (ps) func TNS (ns)  shift WNS    worst hold
================ ============= ============== ============ =============
Global placement -16,781       -76,092        not reported not reported
Repair           -171.8        -197.1         0.0          +13.3 ps
================ ============= ============== ============ =============

``mbist`` reads the same worst slack and total as ``func``, since no path through the BIST side of the
SRAM muxes is among the failing ones. Repair inserted 6,000 buffers in 1,052 nets for slew and
capacitance, 925 port buffers and 836 tie cells, and left 3,169 endpoints failing
(``RSZ-0062 Unable to repair all setup violations``). Utilization counted as at the floorplan rose to
57.94%, and SLVT cells are 2,173 of 67,428 (3.2%).

The ten worst ``func`` paths after repair fall into three groups, as the table below shows.

================================= ================================= ======== ===========================================
Start                             End                               Slack ps Logic
================================= ================================= ======== ===========================================
``u_window.u_word0_sram.u_macro`` ``checked_address[47]``           -171.8   SRAM read, 48-bit add, 26 SLVT cells
``u_window.u_word0_sram.u_macro`` ``u_window.spare_address[47]``    -166.7   same add into the spare register
``u_window.u_word0_sram.u_macro`` ``u_window.spare_address[46]``    -159.8   same add
``u_window.u_word0_sram.u_macro`` ``checked_address[46]``           -158.9   same add
``u_lane_2.request``              ``u_lane_7.queue_count[7]``       -156.7   arbiter grant to a lane, 31 cells
``u_lane_2.request``              ``u_lane_5.prefetch_command[90]`` -156.7   grant to prefetch load, 11 buffers
``request_address[3]``            ``response_rdata[6]``             -151.1   15 buffers on the address, 8-level read mux
``request_address[3]``            ``response_rdata[2]``             -150.2   same read mux
``request_address[3]``            ``response_rdata[8]``             -146.4   same read mux
``request_address[3]``            ``response_rdata[12]``            -145.1   same read mux
================================= ================================= ======== ===========================================

A trial global route of the repaired database, outside the flow (M2 to M7, every layer derated by
half), took 21 minutes and ended with 33,767 overflows, as the table below shows. The horizontal
layers carry most of it, which fits the head bus, free broadcast and BIST bus that run east to west
across the middle band.

======= ============ ==========
Layer   Usage        Overflow
======= ============ ==========
M2      70.6%        5,074
M3      73.5%        740
M4      71.3%        11,000
M5      50.1%        806
M6      61.6%        15,478
M7      17.3%        669
======= ============ ==========

The stage run times are given in the table below.

=========== =======
Stage       Time
=========== =======
synth       40 s
floorplan   9.5 s
pdn         35 s
scan swap   7 s
place       33 s
repair      163 s
=========== =======

3. Failures and fixes on the way
================================

The first synthesis stopped in ``write_verilog`` on an assertion in Yosys's memory code. The lane's
tracker arrays are written on gated clocks, which ``memory_map`` refuses, so they were left as
memories. ``read_slang --no-implicit-memories`` now makes every array flops. Synthesis also lost every
register name, so the mode constraints could not name the BIST select, and ``rename -wire`` before
``dfflibmap`` now names each flop after its register.

The lane SRAMs first came out 0.042 um above the core, because ``place_macro`` snaps upwards. They
are now placed on a row boundary. The check of cells in keep-outs is run on the legalized database
only, since global placement still straddles the halo edges.

``check_setup`` is clean in all three modes, ``check_floorplan`` reports no failure after placement
and after repair, and ``make check-cases`` sees the check reject a rotated SRAM and a moved pin. The
early sign-off run passed lock, taps, exceptions and constraints, and failed ``sdc`` only for the
drivers of the clock and reset pins and the port budgets in ``shift``, which the configuration now
gives.

4. Open
=======

Setup misses by 172 ps after placement repair, with the window add, the arbiter grant and the
register read mux as the three causes. No clock tree, routing or hold repair was run, so hold is known
only with ideal clocks, and the overflow of the trial route has not been worked on. The bump feeds rest on the pad-over-strap rule of the power stage and have
not been through the drop analysis.
