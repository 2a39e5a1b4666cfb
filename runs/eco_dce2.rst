==============================
Run ecodev: eco stage on dce2
==============================

The eco stage's first full run on run dce2 (folder ``build/dce3``) found 2.8 million violations
in the router's first pass and stopped:

::

    Completing 100% with 2819607 violations.
    Error: checkConnectivity break, net pclk

The cause was extraction in the same session that later routes. ``extract_parasitics`` rewrites
the wire of every net and drops the router's patches. The routed database held 1,765,617 paths and
135,053 patch rectangles on 51,214 nets. After extraction it held 76,931 paths and no rectangle,
and the router's checker found 45,004 markers in one 30 x 20 um box that had 22 before. On intact
wires, five inserted buffers and two resized cells routed with 1 violation after the second pass.

The stage now extracts, repairs shift and repairs func in child sessions of its own. The last of
them places, routes and writes ``eco.odb`` from the unextracted database. Unchanged cells are
locked around the legalization. Only changed nets lose their wires, and the router's first pass
reroutes only nets without wires (rip-up mode 3): mode 1 had rerouted every net and left 80,798
violations. The stage fails if the hold buffers and delay cells reach 8% of cell area
(``tests/cases/bad_hold_share.tcl`` made a copy at 9.22%, which the stage rejected; the stage
and ``scripts/cell_shares.tcl`` now share one count, and ``make script-cases`` runs the copy against
the script), or if any router
violation or net without wires remains.

The run on dce2's ``route.odb`` (folder ``build/ecodev``, 4 threads, 81 minutes, 30.7 GB peak)
gave the figures below, each on extracted parasitics, in ps.

========= ======= ======= =============== =============
Mode      Corner  Check   Before          After
========= ======= ======= =============== =============
func      SS      setup   -72.6           -29.1
func      FF      hold    -5.9            +7.4
shift     FF      hold    -9.3            +3.0
shift     SS      hold    +24.0           +28.0
========= ======= ======= =============== =============

1,136 nets were routed again, 534 cells are new, moved or resized, and the slew and capacitance
violators fell from 33 to none. The hold buffers and delay cells take 3.77% of the cell area. The
router ended with 7 violations on M4 at SRAM pins (u_lane_3 and u_scoreboard ntx bank 1 inputs
with hold buffers), so the stage failed its own check and stays out of the chain to the GDS. Setup
stays short on the ``dma_valid`` output and on the path from ``dma_ready`` to the egress skid clock
gate, whose gate is clocked 240 ps ahead of the mean. The stage has not run on dce5. The router
settings of the passes after the first are set in the script and were not compared with the
router's defaults.
