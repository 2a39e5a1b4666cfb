===========================================
Run irtest: IR feed points and power window
===========================================

Run dce2 read 3.63% of VSS drop and 2.37% of VDD drop at 43.4 mW, against the specification's 2.4%
at peak load. The worst VSS point was at the window word-0 SRAM on the south edge, but the drop map
of ``ir/VSS.voltage.csv`` was nearly flat. Binned in 20 x 10 um tiles, no VSS pin anywhere read
under 11.3 mV, while the best VDD tiles read about 5 mV. The drop was built up between the feeds and
the grid, not across the core.

The cause was the feed model. The pdn stage wrote one source point for each M9 strap under a pad, at
the bump centre, and sign-off feeds each point over a square of the strap's width (1.6 um). The
straps of both nets on M8 and M9 lie at a 10 um pitch, and the bump rows at 16.04 and 66.04 um fall
on the VDD M8 straps (14.16 to 15.76 and 64.16 to 65.76 um) but 3 um from the nearest VSS M8 strap.
Every VSS feed therefore ran its share of the current (about 5.7 mA) along 3 um of M9 at 0.4 ohm a
square before its first via, and every feed of either net crowded into one 1.6 um square. The
specification places the sources at the M9 points under each pad, so the pdn stage now tiles every
strap of the bump's net that a pad overlaps along the pad's 16 um height, ten points a strap.

The workload run now prints the bounds of its sustained section (``sustained_from_ns`` and
``sustained_to_ns``), where every queue is busy with single-burst commands and completions come
every cycle, and ``power.from_ns`` and ``power.to_ns`` name them. Both changes were run with
``signoff run --only power,ir`` on the routed database of dce2, with a copy of the configuration
holding the new sources (output ``build/irtest/out``).

The table below gives both runs. The grid itself is unchanged.

============================ ================== ===================
Figure                       dce2 sign-off      irtest (dce2 layout)
============================ ================== ===================
Feed points per net          12                 120
Power window                 whole workload run 2,000 ns sustained
power_mw                     43.4               44.66
VDD drop                     2.37%              1.57%
VSS drop                     3.63%              1.76% (11.1 mV)
============================ ================== ===================

The power of the sustained window is within 3% of the whole run's, because the SRAMs' specified
estimates (24.9 mW of 44.7) dominate and do not follow activity. The shift IR script takes its feeds
from the same ``power_sources.toml`` and was not rerun on the new points.
