==============================
First global route of run dce
==============================

1. Run
======

The route stage of run dce (commit 1ae31c2, ``make route BUILD=build/dce NUM_THREADS=6``) placed the
fillers and started global routing on M2 to M7 with a 0.25 adjustment on every layer. After the first
50 extra iterations it disabled the clock nets' non-default rules and started 50 more, and it was
stopped after 40 minutes without a result. The same global route was then run on the same database
with ``-allow_congestion -congestion_iterations 5`` to read the congestion, as the table below shows.

====== ========== ========== ======= ==================
Layer  Resource   Demand     Usage   Overflow (total)
====== ========== ========== ======= ==================
M2     522,889    258,214    49.4%   12
M3     748,208    313,327    41.9%   1
M4     577,727    260,292    45.1%   33
M5     591,446    123,523    20.9%   0
M6     419,477    154,910    36.9%   60
M7     424,390    14,122     3.3%    0
Total  3,284,137  1,124,388  34.2%   106
====== ========== ========== ======= ==================

::

    [INFO GRT-0018] Total wirelength: 817912 um
    [INFO GRT-0014] Routed nets: 76898
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0303] Global routing runtime = 00:04:59

2. Diagnosis
============

The 87 congested regions of the report have at most two tracks of overflow each. Most lie along the
west edge of the window word-0 SRAM, from the die's south edge up to 31 um, where the window SRAMs'
read and write data, the host DMA descriptor pins and the arbiter's clock leaves cross the macro's
M1 to M4 blockage on M2, M4 and M6. M5 and M7 carry a fifth and a thirtieth of their capacity. The
first route had been slowed further by scan enable, which reached 14,635 pins unbuffered until
placement repair buffered the test pins (commit 1ae31c2).

3. Fix
======

Two global routes of the same database then ran side by side, both with the clock tree's non-default
rules taken off its 155 root and trunk nets: one at the 0.25 adjustment, one at 0.15. The first was
still iterating after six minutes. The second finished in 74 seconds with no overflow, as the table
below shows, and 769,826 um of wire.

====== ========== ========== ======= ==================
Layer  Resource   Demand     Usage   Overflow (total)
====== ========== ========== ======= ==================
M2     588,123    270,691    46.0%   0
M3     817,063    287,186    35.2%   0
M4     643,738    233,440    36.3%   0
M5     663,431    94,993     14.3%   0
M6     479,625    169,781    35.4%   0
M7     486,730    10,896     2.2%    0
Total  3,678,710  1,066,987  29.0%   0
====== ========== ========== ======= ==================

The route stage now takes the non-default rules off and routes at 0.15, and fails on any overflow.
The clock nets lose their double spacing, which the clocks check of the sign-off run will judge.
4. Detailed route
=================

The route stage then ran at 14 threads (commit after d379826, the layer options of
``detailed_route`` removed). Detailed routing ended with no violation after eight iterations, in 36
minutes and 30 GB at peak, as the lines below show. Timing read at global route, with global-route
parasitics and the clock rules off, was -189.1 ps WNS and -41.3 ns TNS at SS in func, much worse than
the -3.4 ps after the tree. It has not been read on the routed wires.

::

    [INFO DRT-0199]   Number of violations = 31337.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 4749.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 129.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total number of vias = 900489.

Not run yet: extraction and timing on the routed wires, the repair that the -189 ps calls for, GDS
and the whole sign-off run.
