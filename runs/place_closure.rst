============================================
Placed timing closure at six tracker entries
============================================

1. Runs
=======

Three runs after the first placement took the placed design from -134 ps to -9.8 ps of setup slack at
the SS corner in ``func``. Each ran ``make build/NAME/repair.odb BUILD=build/NAME NUM_THREADS=8``
(synthesis, floorplan, grid, scan swap, global placement, scan stitching, mode checks, placement
repair) from the commit named in the table below, and was judged on the repaired database with
placement parasitics and ideal clocks. The worst paths were read with ``report_checks`` at one path per
endpoint.

===== ======= ============== ============== ========= ============ =================
Run   Commit  func WNS (ps)  func TNS (ns)  Cells     Die (um)     Failing endpoints
===== ======= ============== ============== ========= ============ =================
me2   c77474f -134.3         -19.9          59,197    not recorded about 400
me3   ecd755d -90.5          -4.3           58,455    311.8 x 81.5 60
me4   d5b6f60 -9.8           -0.17          60,373    314.5 x 82.1 24
===== ======= ============== ============== ========= ============ =================

2. Causes and fixes
===================

The first repaired run (``place_first``, at 8 entries) and me2 showed five kinds of failing path.
Each was traced in the path reports to a cause in the RTL or in synthesis.

- The window SRAM read was followed by a 48-bit address add in ripple form. The upper 24 bits now take
  a carry select, and the spare output entry loads its data on every lookup so that the SRAM data
  steers only its valid bit.
- The register block decoded the APB address inside the 1 ns crossing bound, and its read mux gathered
  the BIST signatures from collars across the die. The APB fields are now copied once into the core
  domain, the signature word is selected a cycle ahead, and the engine idle term is registered in the
  scoreboard and in the register block. This cleared a -272 ps path.
- Synthesis merged equal registers of different units: one ``compare_pending`` flop of a lane collar
  drove the MISRs of all 14 collars through a chain of 30 slew buffers, and the lanes shared one copy
  of the registered free bus. Synthesis now keeps the lanes' and collars' registers.
- ``dma_ready`` and ``ntx_ready`` reached 384 enable muxes each through 15 buffers. The egress output
  and skid registers are now clocked through three clock gates per port, which the ready pin enables,
  and each port's pins are kept within 70 um of the south edge.
- The adders and range compares of the lanes and the window came out of ABC as ripple chains of
  ``MAJx2`` cells, 14 to 24 deep, and a tighter ABC delay target did not shorten them. me4 maps the
  carry networks of all adders and compares to Kogge-Stone form before ABC. This alone took the run
  from -90.5 ps to -9.8 ps, for 1,900 more cells.

The lane's input register and SRAM read were also steered by the grant, which put the grant path
through 30 levels. They are now steered without it, and a third prefetch entry keeps the SRAM read
rate. The port gates take their own copy of the reset synchronizer's second stage.

3. Result
=========

me4 meets the placed target of the specification, within 5% of the period. The ten worst endpoints
are given below; all are within 10 ps.

::

    u_scoreboard.u_ntx_bank0_collar.data_q[12]/D   -9.8
    u_scoreboard.u_ntx_bank1_collar.data_q[12]/D   -8.6
    u_scoreboard.u_ntx_bank1_collar.write_q/D      -8.3
    u_scoreboard.u_ntx_bank0_collar.write_q/D      -8.1
    u_lane_7.u_queue_collar.data_q[12]/D           -7.7
    u_lane_5.prefetch_command[186]/D               -7.4
    u_registers.signature_word[44]/D               -7.2
    u_splitter.command_low[11]/D                   -6.2
    u_lane_1.next_pad_end[14]/D                    -6.0
    u_lane_0.next_target_end[23]/D                 -5.5

The repaired database has 67,643 standard cells (10,819 um2, 62% of the core), of which 1.9% are
SLVT. Synthesis gave 60,373 cells and 8,931 um2, so the die is 314.496 x 82.080 um (25,813.8 um2) at
54.00% starting utilization. The 16 scan chains hold 821 to 1,030 flops, within two flops of each
other inside each group.

Not yet run on this database: the clock tree, hold repair at the FF corner, routing and sign-off.
Placement slack is with ideal clocks and will move once the trees are built.
