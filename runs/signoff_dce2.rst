==============================
Whole sign-off run of run dce2
==============================

1. Run
======

Run dce2 took the netlist of commit 604c752 (bus ports kept) from placement repair to detailed
routing with every repair stage under sign-off's derates, the SRAMs on clock buffers of their own
and tree clusters of at most 16 sinks within 25 um. The route stage's detailed route was lost once
(below) and was run again from the stage's own ``global_route.odb`` checkpoint with the stage's fill
and routing commands, in 33 minutes on 14 threads with no router violation. ``flow/finish.tcl`` wrote
the views from the detailed route, without the eco stage, and
``signoff run signoff/dce.toml --record`` ran on them in 20 minutes. The power and IR checks were
then run again with ``--only power,ir --record`` after ``signoff/dce.toml`` named the SRAMs'
run-time views. The verdict was SIGNOFF FAIL with 24 checks passed, as the table below shows.

=========== ====== ===============================================================================
Check       Result Figure
=========== ====== ===============================================================================
slack       fail   setup -72.6 ps at SS (116 endpoints); hold -5.9 ps at FF in func (3), -9.3 ps
                   in shift (4)
clocks      fail   port registers up to 61.7 ps from the mean (86 of 878); clock pin slew 105 ps
                   at TT (94 pins)
electrical  fail   33 pins over 320 ps at SS, worst 460 ps at a shift clock mux input; scan_clk0
                   without a port buffer
ir          fail   VSS 3.63%, VDD 2.37% at 43.4 mW (limit 2.4%)
crossings   pass   the handshake's held data as qualified crossings, the chain 2 end listed as other
gatesim     pass   all nine bench runs on the synthesized and the final netlist
drc, lvs    pass   drc on a sample of windows, 43,616 markers in rules that stock blocks break
=========== ====== ===============================================================================

2. Diagnosis
============

The hold misses of run dce are gone: with its own clock buffer, no SRAM loads a tree net, and the
worst hold path is now 5.9 ps short at an SRAM write data pin. Setup misses by 72.6 ps on 116
endpoints, from the splitter's high address carry to the host DMA descriptor register, as it did
after the global-route repair (-74.2 ps). The slew misses lie on the shift clock nets into the
group muxes, which the route stage repaired with case analysis still holding them. The clock
slew misses are mostly on registers behind clock gates (35 lane 2 tracker entry registers, 35
egress skid registers).

The first IR run read 113 mW, 95 mW of it the placeholder internal power of the kit's SRAM views,
and VSS dropped 9.03%. With the run-time views that the flow already wrote for that reason, the
SRAMs count their specified 1.5 and 2.5 mW and the block draws 43.4 mW. VSS still drops 3.63%,
worst at the window word-0 SRAM on the south edge.

The route stage of runs dce_new and dce2 failed once each after a clean detailed route: the stage
reads its script as it runs, and ``flow/route.tcl`` had been edited in place, so the command after
the router was read from the wrong offset (``invalid command name "-----"``) and the database was
never written.

::

    [INFO DRT-0267] cpu time = 05:49:41, elapsed time = 00:47:24, memory = 25545.05 (MB), peak = 28863.36 (MB)
    Error: route.tcl, 83 invalid command name "---------------------"

The eco stage then ran on the routed database. On extracted parasitics it started from the same
-72.6 ps as sign-off, and its repairs reached +10.4 ps setup and +10.0 ps hold with 390 hold
buffers and 3,975 nets to route again. Its first router run was killed by the kernel when it ran
beside the sign-off run and the machine ran out of memory (signal 9 after 906 s). The second,
alone on 12 threads, found 2.8 million violations in its first pass and crashed:

::

    Completing 100% with 2819607 violations.
    Error: checkConnectivity break, net pclk
    Command terminated by signal 11

The cause was not found. The stage stays out of the chain to the GDS (``make eco`` alone) until
its router run completes.

3. Next
=======

- Make the eco stage's router run complete, then sign off its database.
- Run the flow again from placement repair, which now buffers scan_clk0 and, like the route
  stage, repairs the shift clock nets with their case analysis lifted.
- Strengthen the grid under the south-edge SRAMs or feed it from more points, for the VSS drop.
- Build the trees below the clock gates from smaller clusters, and balance the port registers.
