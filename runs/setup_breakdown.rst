=============================
Setup breakdown of run dce2
=============================

1. Run
======

Run dce2 (build/dce2) missed setup by 72.6 ps at SS in ``func`` on 116 endpoints, worst from
``u_splitter.command_high_carry`` to ``dma_descriptor[47]``. Its placement estimate had promised
-4.5 ps after the tree. The worst 100 setup paths (SS) and the worst 100 hold paths (FF), one per
endpoint, were taken from the extracted parasitics of ``final.spef`` and timed again pin for pin on
the same netlist with the placement estimate and with the global-route parasitics of
``global_route.odb``. Each net on those paths was compared in capacitance, resistance, routed length
by layer (from ``final.def``) and wire delay. Nets were then replaced by their extracted parasitics
one kind at a time, on top of the placement estimate, to split the error by cause. All timing is
under sign-off's derates unless a row says otherwise. The scripts are in build/setupdev/scripts.

2. Worst path
=============

The worst path spends the period as the table below shows. Each row is the change in slack from the
row above, with the data path taken from a timing run at pin loads only, then with the placement
estimate, then with the detoured nets extracted, then fully extracted.

=============================================================== ========
Item                                                            ps
=============================================================== ========
Period                                                          1000.0
Clock uncertainty                                               -30.0
Library setup time                                              -21.6
Clock, capture less launch with reconvergence credit            +5.0
Clock-to-output and 19 gates at pin load only                   -726.4
Wires as the placement estimate sees them                       -154.7
Detours of four nets around the window word-0 SRAM              -132.3
Other nets as extracted                                         -12.6
Slack at sign-off                                               -72.6
=============================================================== ========

The 5% derate makes up 48.9 ps of the data rows and 19.8 ps of the clock row. Without any derate the
same path reads -4.0 ps, and the design -4.0 ps WNS and -10 ps TNS.

3. Placement estimate against routing
=====================================

3.1 Error by kind of net
------------------------

On the routed netlist the placement estimate reads -3.4 ps WNS and -0.01 ns TNS, global-route
parasitics -74.2 ps and -0.59 ns, and extraction -72.6 ps and -1.80 ns. The table below splits the
change from the placement estimate to the extracted slack by the kind of net that was replaced. A
detoured net is one whose routed length exceeds its Steiner length by 30% and 10 um.

============================== ======= ============ =========== =============
Nets replaced                  Count   Worst path   Worst six   Worst 100
============================== ======= ============ =========== =============
Detoured nets                  1,192   -132.4       -131.9      -39.0
Other nets over 20 um          6,354   -0.1         -0.4        -39.4
Shorter nets                   67,974  -12.2        -11.7       -4.6
Clock nets                     1,411   +32.2        +40.5       -3.1
Total                                  -112.5       -103.5      -86.1
============================== ======= ============ =========== =============

The worst six paths all run the splitter's carry chain, and on them the whole miss is the detours.
The placement estimate of the clock nets (the kit's 51 ohm/um) is 30 to 40 ps pessimistic there,
which hid part of the error. Over the worst 100 the capacitance of long nets that were not detoured
counts as much as the detours.

3.2 Wires
---------

The per-net totals below compare the placement estimate with extraction over the whole design.

============= ======= ============= ====================== ====================== ===========
Nets          Count   Routed length Capacitance (pF)       Resistance (Mohm)      On M2, M3
                      over Steiner  estimate, extracted    estimate, extracted
============= ======= ============= ====================== ====================== ===========
Detoured      1,192   1.72          8.7, 16.3              1.66, 2.45             32%
Other long    6,354   1.06          43.1, 49.3             8.50, 8.65             34%
Shorter       67,974  1.03          38.2, 40.7             10.1, 16.9             73%
Clock         1,411   0.94          6.4, 7.3               1.73, 2.02             52%
All           76,945  1.10          96.3, 113.6            22.0, 30.0             50%
============= ======= ============= ====================== ====================== ===========

The kit's 0.173 fF/um is low for long nets, which carried 0.198 fF per Steiner um as routed, and
0.223 for nets of 50 to 100 um once their detours are counted. Their resistance matched the estimate
within 2%, and long and detoured nets took M2 and M3 less than the design's average, so resistive
lower layers are not a cause. The extra resistance of short nets is in their vias and costs little
delay.

The detoured nets are the carry chain's own. Its cells lie on both sides of the window word-0 SRAM
(x 134.5 to 151.3 um, y 2.2 to 23.8 um), from x 114 to 197 um. Four of its nets were detoured, and
three of them join cells on opposite sides of the SRAM. The SRAM blocks M1 to M4, so only M6 can
carry a horizontal wire over it, and the global route took them around instead. The net from
``_093227_`` is the largest, at 44.5 um of Steiner length and 104.3 um as routed, as the report
lines below show (placement estimate, then extracted).

::

     5   10.80   69.53   75.77  892.60 v _093227_/Y (OR5x2_ASAP7_75t_SL)
                 73.55    9.30  901.90 v _093229_/A (OR4x1_ASAP7_75t_SL)

     5   22.99  123.42   87.95  905.32 v _093227_/Y (OR5x2_ASAP7_75t_SL)
                188.54   50.37  955.69 v _093229_/A (OR4x1_ASAP7_75t_SL)

Global routing decides the detours, so its parasitics already hold them (20.9 fF on this net). The
route stage's 0.15 adjustment on M6 and M7 is part of the reason. Routed again from ``hold.odb``
with M6 and M7 left at 0, the global route read -92.6 ps and -15.7 ns before repair, against -220.4
ps and -36.7 ns at 0.15. The clock nets, routed without their non-default rules, carried 15% more
capacitance than estimated, yet the extracted clock is faster than its estimate on the worst paths,
so it costs no setup.

3.3 Hold
--------

On 64 of the worst 100 hold paths that could be timed again pin for pin, the data delay moved by 0.3
ps on average between the estimate and extraction. The hold error is in the clock estimate. The
capture clock arrived 22 ps earlier as extracted than estimated, and the slack moved by +9.5 ps on
average, between -46.5 and +28.6 ps.

3.4 Shift hold repair
---------------------

The shift-mode hold repair takes ``func`` setup of run dce2 from -5.9 ps to -42.4 ps (kit estimate,
M5 clock wires) at the ``table_word1`` registers. Its stage reports setup in shift mode only, so the
first stage that sees it is the global route.

4. Clock structure
==================

The worst six paths launch and capture in the same scan group, behind ``u_clock_mux_2``, and share
340 ps of their 535 ps of clock path. Of the worst 100, 46 stay in one group and 54 cross between
groups, and the crossing ones share only the clock pin's first buffer. The table below compares them
(means over each kind, the worst six as ranges).

========================================== ================ =============== ================
Figure (ps)                                Worst six        Same group, 46  Cross-group, 54
========================================== ================ =============== ================
Launch insertion, late                     534.8            555.9           534.7
Common path, late                          340.2            361.6           72.9
Reconvergence credit                       49.5             50.9            10.6
Uncommon launch, late                      194.6            194.3           461.8
Uncommon capture, early                    199.7 to 222.3   161.2           407.7
Skew without derates, capture less launch  +6.8 to +30.6    -33.8           -14.5
Derate cost on the clock after the credit  19.8 to 21.0     17.1            43.4
Derate cost on the data path               48.8 to 50.1     44.3            42.5
========================================== ================ =============== ================

The cross-group paths lose about 43 ps to the derate on their clock branches, because the balance
buffers (``delaybuf_*``) sit below each group's mux, five under ``u_clock_mux_2`` and three under
``u_clock_mux_0``, and none are shared. This matters on paths such as the core reset synchronizer to
the collars' ``data_q[0]`` (-41.1 ps). It is not the cause of the worst miss, where the clock costs
19.8 ps and both ends sit in one tree.

5. Logic depth
==============

The held command's 36-bit increment comes out of synthesis as a chain of 16 OR gates on the flops'
QN outputs. The table below lists each cell's delay at pin load only, with the placement estimate
and as extracted, with the net it drives.

=================================== ========== ======== ========= ========== ======= ===========
Cell                                Type       Pin load Estimate  Extracted  Load fF Wire, ext.
=================================== ========== ======== ========= ========== ======= ===========
``command_high_carry``              SDFHx1_R   86.2     106.2     108.8      3.0     1.1
``_093221_``                        OR5x1_SL   43.5     52.0      53.2       1.9     0.4
``_093223_``                        OR4x2_SL   44.5     47.2      48.1       2.8     0.3
``_093225_``                        OR4x2_SL   41.7     57.9      60.3       9.7     10.3
``_093227_``                        OR5x2_SL   53.1     75.8      88.0       23.0    50.4
``_093229_``                        OR4x1_SL   38.9     52.0      79.9       1.6     0.2
``_093230_``                        OR3x1_SL   29.9     33.9      34.6       1.8     0.3
``_093231_``                        OR2x2_SL   26.3     27.9      28.1       2.4     0.2
``_093232_``                        OR3x1_SL   31.4     33.2      33.4       1.9     0.2
``_093233_``                        OR2x2_SL   26.1     27.8      28.1       2.3     0.4
``_093234_``                        OR3x4_SL   43.7     52.4      57.0       14.4    19.1
``_093235_``                        OR3x1_SL   30.7     35.5      43.8       1.7     0.2
``_093236_``                        OR2x2_SL   25.3     27.3      27.8       2.3     0.2
``_093237_``                        OR3x1_SL   31.1     32.6      33.1       1.9     0.2
``_093238_``                        OR2x2_SL   27.4     29.1      29.8       3.0     0.5
``_093239_``                        OR3x4_SL   45.8     53.4      59.6       13.5    9.8
``_093241_``                        OR3x1_SL   31.1     38.0      42.8       1.9     0.4
``_095655_``                        XOR2x2_SL  32.7     34.6      34.8       0.8     0.1
``_095656_``                        OA21x2_SL  20.5     21.8      21.7       1.5     0.1
``_095657_``                        AO21x1_SL  16.7     18.4      18.5       0.8     0.1
Total                                          726.4    857.0     931.5              94.6
=================================== ========== ======== ========= ========== ======= ===========

The 16 OR gates alone take 571 ps at pin load, 57% of the period, and with their own wires they
leave no room for the detours. A carry network of three OR levels over the 36 bits would take about
150 ps at the delays above. The increment's depth is the first cause of the miss and the detours are
the second. Removing either would close the path, and without the detours it would meet by about 60
ps.

6. Fixes
========

6.1 Resistance-aware global routing
-----------------------------------

Layer assignment that weighs resistance takes the critical nets over the SRAMs on the upper layers.
On ``hold.odb`` of run dce2 it took the global route from -220.4 ps and -36.7 ns to -66.5 ps and
-4.5 ns before repair, and the detoured net from ``_093227_`` from 17.9 to 7.9 fF, for 2% less wire
capacitance over the whole design. The route took 371 s against 196 s. The line of
``flow/groute.tcl`` becomes:

::

    # Routed around the SRAMs, the nets of the worst paths doubled in length and
    # capacitance (run dce2). Resistance-aware layer assignment takes the critical
    # nets over the SRAMs on the upper layers instead.
    global_route -congestion_iterations 30 -resistance_aware -congestion_report_file $build/congestion.rpt -verbose

A timing-driven route with ``-critical_nets_percentage 10`` gave exactly the result of the plain one
and is not proposed.

6.2 Calibrated placement estimate
---------------------------------

The stages before the global route estimate signal wires at 0.223 fF and 32.5 ohm per Steiner um,
and clock wires at 0.167 fF and 45.8 ohm, as the extracted nets of run dce2 carried. On the routed
netlist of run dce2 this estimate reads -63.0 ps and -2.20 ns, against -72.6 ps and -1.80 ns
extracted. In ``flow/config.tcl``, after ``set test_inputs``:

::

    # Wire RC of the placement estimate, per um of Steiner length, taken from the
    # extracted wires of run dce2. Its nets of 50 to 100 um carried 0.223 fF and
    # 32.5 ohm per um there, against the kit's 0.173 fF, so the kit's figure left
    # the estimate 70 ps kinder than sign-off. Clock nets carried 45.8 ohm and
    # 0.167 fF per um.
    set estimate_signal_rc {0.0325 0.223}
    set estimate_clock_rc  {0.0458 0.167}
    proc set_estimate_rc {} {
      lassign $::estimate_signal_rc resistance capacitance
      set_wire_rc -signal -resistance $resistance -capacitance $capacitance
      lassign $::estimate_clock_rc resistance capacitance
      set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    }

In ``flow/place_repair.tcl`` and ``flow/hold_shift.tcl`` the call follows the kit's RC file:

::

    source $platform/setRC.tcl
    set_estimate_rc

In ``flow/cts.tcl`` it goes between ``set_variation`` and the ``estimate_parasitics -placement``
that precedes the setup repair, so that the tree is still built on M5 wires:

::

    set_variation
    set_estimate_rc
    estimate_parasitics -placement

A uniform figure cannot see which nets will detour, so it reads the design's total fairly but not
the detoured paths. Once 6.1 removes most detours it will be pessimistic, and it should be fitted
again on the first run of both that is extracted.

7. Prototype
============

7.1 Placement to shift hold
---------------------------

Placement repair was run again from ``stitch.odb`` of run dce2 with the estimate of 6.2, followed by
the tree, shift hold and global-route stages, from copies of the scripts of commit a95f403 at 3
threads (build/setupdev). A second run (build/setupdev/route_estimate) added a trial global route at
the end of placement repair, with a setup repair on its parasitics. The table below gives ``func``
setup at SS, WNS in ps and TNS in ns. Repair and tree rows are each stage's own report with the
estimate that the stage used. The shift hold rows were read afterwards with that estimate, because
the stage reports shift mode only.

================================= =============== =============== ===============
Stage                             dce2            setupdev        route_estimate
================================= =============== =============== ===============
Placement repair                  -7.1, -0.20     -11.7, -0.36    -5.8, -0.04
Trial global route, repaired      not run         not run         -1.6, -0.01
Tree and repair                   -4.5, -0.02     -38.6, -1.36    -40.6, -1.07
Shift hold                        -55.1, -0.73    -108.4, -2.06   -108.3, -1.91
Global route, before repair       -220.4, -36.7   -152.8, -9.56   -133.8, -4.46
================================= =============== =============== ===============

With the calibrated estimate the last placed figure came 44 ps short of the global route's, against
165 ps in run dce2, and the trial global route brought that to 26 ps. With the global route of 6.1
on the same database (-77.4 ps) the placed figure is 31 ps pessimistic. None of these is within 20
ps. The uniform estimate does not see which nets detour, and with 6.1 fewer of them do. The trial
route cost 3 minutes in placement and did not improve the repaired global route below, so it is not
proposed.

7.2 Global route
----------------

The global-route stage was run from ``hold.odb`` of run dce2 and of build/setupdev, with the stage
of commit a95f403 (one setup repair, then hold repair) and of commit 88099a4 (a second setup repair
after the hold buffers), each with and without 6.1. The first row is run dce2's own route stage. The
table below gives ``func`` setup at SS before and after the repairs, the worst hold at FF, the cell
area and the stage's time.

============== ================== =============== ============== ======== ========== ========
Database       Route stage        Before repair   After repair   Hold     Area (um2) Time (s)
============== ================== =============== ============== ======== ========== ========
dce2           604c752            -220.4, -36.7   -74.2, -0.59   -4.0     16,211     not read
dce2           88099a4            -220.4, -36.7   -25.0, -0.11   +3.1     16,214     937
dce2           88099a4 with 6.1   -66.5, -4.52    -21.8, -0.10   -4.6     16,139     1,324
setupdev       a95f403            -152.8, -9.56   -26.6, -0.21   -0.2     16,383     965
setupdev       a95f403 with 6.1   -77.4, -1.12    -32.9, -0.10   +7.6     16,341     950
setupdev       88099a4            -152.8, -9.56   -20.8, -0.04   -0.2     16,385     665
setupdev       88099a4 with 6.1   -77.4, -1.12    0.0, 0.00      +7.6     16,341     694
route_estimate a95f403            -133.8, -4.46   -27.9, -0.14   -3.6     16,380     1,014
============== ================== =============== ============== ======== ========== ========

Together, 6.1 and 6.2 closed setup at global route, with the worst endpoint at +10.4 ps (the stage's
margin) and hold at +7.6 ps, for 127 um2 (0.8%) more cells than run dce2's database under the same
stage. Alone, each took the repaired figure of the current stage from -25.0 ps to about -21 ps. With
6.2 alone the carry chain path read +10.3 ps and the worst path was ``dma_ready`` into the DMA skid
clock gate's enable (-20.8 ps). With 6.1 alone the carry chain stayed worst (-21.8 ps). The stage
times were taken on a shared machine.

8. Not checked
==============

No database of these runs was routed in detail, extracted or signed off, so every prototype figure
is at global route. A fresh global route of the build/setupdev/resistance database read -6.9 ps
where its stage had reported -32.9 ps after incremental routing, so single figures at this stage
move by some tens of ps. The calibration of 6.2 was fitted on run dce2's extraction, whose detours
6.1 removes, and was not fitted again. M6 and M7 at no adjustment were routed globally only, without
a detailed route to show that they stay clean. The shift hold repair's cost to ``func`` setup, the
cross-group clock derate and the carry chain's depth and placement were measured and not changed.
Stage figures read afterwards in a separate session differ from the stages' own by up to 8 ps,
because the port budgets are taken from the mean clock arrival when the constraints are read.
