==================================================
Run dce5: whole sign-off of the second closure run
==================================================

Run dce5 is the flow of commit b396f08 from synthesis to GDS, from an empty build folder, with the
detailed route at 12 threads and the final views written from the detailed route (the eco stage is
not in the chain yet). It carries four changes against run dce2: the IR feed points under each pad
with the sustained power window (``ir_sources.rst``), the placement estimate calibrated on dce2's
extraction and the resistance-aware global route (``setup_breakdown.rst``), the second setup repair
after the hold buffers on global-route parasitics, and the tree stage that clusters clock gates by
lane, regroups leaf nets clear of the SRAMs and balances the port registers to the clock mean. The
whole sign-off ran with ``--record`` (output ``build/signoff/dce5``).

The tool's summary line was:

::

    SIGNOFF FAIL dce (not signed off): 25 passed; failed: slack, clocks, electrical

The clocks check failed only on its pending rows, which now pass and have been removed, together
with the port buffer row. The remaining misses are small. The worst setup path runs from
``u_lane_7.request`` in scan group 3 to ``u_lane_0.next_target_end[19]`` in group 0:

::

    0.5222 ^ u_lane_7.request$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    1.3871 v u_lane_0.next_target_end[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    1.4173 ^ u_lane_0.next_target_end[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_
    1.3754   data required time
    -0.0117  slack (VIOLATED)

Its capture register is clocked 105 ps before its launch register, because the group 0 tree
arrives 37.3 ps before the group 3 tree on average (``scripts/clock_groups.tcl``: means 483.9,
521.2, 500.8 and 519.8 ps). The group trees were 7.6 ps apart after the tree stage, so the routed
clock wires moved them apart, and the cross-group paths pay for it. The worst hold miss at SS is the
input ``dma_cpl_valid`` to ``u_scoreboard.g_port[0].pin_valid`` (-13.3 ps): the register's clock
arrives 94 ps after the input's reference at the mean arrival, and the input path has one buffer.
At FF two SRAM write data inputs of the network bank 0 miss hold by 4.9 ps. Two data pins slew 322.5
and 323 ps against 320 ps. Each of these is what the eco stage should repair on the extracted
parasitics, and the eco stage did not run.

The table below gives both runs' sign-off figures.

================================= ========================= =========================
Figure                            dce2                      dce5
================================= ========================= =========================
Setup, worst at SS                -72.6 ps, 116 endpoints   -11.7 ps, 11 endpoints
Setup TNS at SS                   -1.87 ns                  -0.065 ns
Hold at SS (func)                 met                       -13.3 ps, 4 endpoints
Hold at FF (func, shift)          -5.9 ps, -9.3 ps          -4.9 ps, -4.9 ps
Port registers from the mean      61.7 ps, 86 over 50       all within 50 (check passes)
Clock pin slew at TT              105 ps, 94 over 60        32.9 ps
Pins over the 320 ps slew limit   33                        2 (323 ps)
scan_clk0 port buffer             missing                   present
Functional IR, VDD / VSS          2.37% / 3.63%             1.78% worst rail (11.2 mV)
Power                             43.4 mW, whole run        44.8 mW, sustained window
Cells placed                      75,406                    75,891
Router violations, DRC            0, 0                      0, 0
Detailed route                    33 min, 14 threads        42 min, 12 threads
================================= ========================= =========================

The project's scripts on the final database of dce5: the scan shift simulation passes on all 16
chains (838 to 1,030 flops), the four-state simulation finds all 20 control outputs known after
reset, SLVT cells are 2.86% of cells (limit 32%) and hold buffers 2.91% of cell area (limit 8%),
shift IR is 0.55% on VDD and 0.57% on VSS with the new feed points (limit 3%), and the SRAM clock
pins lead their collar registers by 3.5 to 36.9 ps (the network bank pair at 8.4 and 3.5 ps, below
the specification's 40 ps aim). ``scripts/clock_groups.tcl`` fails with the group means 37.2 ps
apart against its 20 ps target. ``make script-cases`` was run on the same database.

The flow's own final report, on the same extraction with the derates, gave -11.7 ps setup and
-21.4 ps hold over all path groups. The eco stage was being reworked while this run was routed and
was not used, so its figures on dce5 are not known.
