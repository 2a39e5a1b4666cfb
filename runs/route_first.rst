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

3. Next
=======

The flow now takes the global route with ``-allow_congestion`` and ten congestion iterations and
leaves the local overflow to the detailed router, as a trial whose DRC count decides whether the
window pair needs a wider channel or the DMA pins a span clear of the word-0 SRAM. Not run yet:
detailed routing to completion, extraction, GDS and the whole sign-off run.
