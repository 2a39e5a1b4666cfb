=========
Run table
=========

Each run of the design is listed in the table below, with its record beside this file. Slack is at
the SS corner in ``func``.

=========== ======= ========= ========= ========= ======== ========= ==========
Run         Stage   WNS       TNS       Hold      Overflow DRC count Area
=========== ======= ========= ========= ========= ======== ========= ==========
place_first repair  -171.8 ps -197.1 ns +13.3 ps  33,767   not run   13,968 um2
me2         repair  -134.3 ps -19.9 ns  not run   not run  not run   14,975 um2
me3         repair  -90.5 ps  -4.3 ns   not run   not run  not run   14,888 um2
me4         repair  -9.8 ps   -0.17 ns  not run   not run  not run   15,063 um2
me4         cts     -13.6 ps  -0.05 ns  -6.1 ps   not run  not run   15,825 um2
me4         hold    not run   not run   -0.3 ps   not run  not run   15,914 um2
dce         repair  -7.1 ps   -0.20 ns  not run   not run  not run   not read
dce         cts     -3.4 ps   -0.009 ns -3.2 ps   not run  not run   not read
dce         hold    not run   not run   -1.3 ps   not run  not run   not read
dce         groute  not read  not read  not read  106      not run   not read
dce         groute  -189.1 ps -41.3 ns  not read  0        not run   not read
dce         route   not read  not read  not read  0        0 (DRT)   not read
dce         signoff -232.8 ps -54.8 ns  -167.7 ps 0        0 (drc)   11,989 um2
dce_new     groute  -243.6 ps -43.4 ns  -118.7 ps 0        not run   not read
dce_new     grepair -166.9 ps -6.4 ns   -23.8 ps  0        not run   not read
dce2        repair  -7.1 ps   -0.20 ns  not run   not run  not run   not read
dce2        cts     -4.5 ps   -0.024 ns -5.0 ps   not run  not run   15,866 um2
dce2        hold    not run   not run   0.0 ps    not run  not run   not read
dce2        groute  -220.4 ps -36.7 ns  -43.9 ps  0        not run   not read
dce2        grepair -74.2 ps  -0.59 ns  -4.0 ps   0        not run   not read
dce2        route   not read  not read  not read  0        0 (DRT)   not read
dce2        signoff -72.6 ps  -1.87 ns  -9.3 ps   0        0 (drc)   11,966 um2
dce4        repair  -7.1 ps   -0.20 ns  not run   not run  not run   not read
dce4        cts     -4.5 ps   -0.024 ns -5.0 ps   not run  not run   not read
dce4        groute  -205.3 ps -33.0 ns  -42.8 ps  0        not run   not read
dce4        grepair -71.4 ps  -1.04 ns  +7.8 ps   0        not run   not read
dce5        repair  -11.7 ps  -0.36 ns  not run   not run  not run   not read
dce5        cts     -27.3 ps  -1.22 ns  -0.4 ps   not run  not run   not read
dce5        hold    not run   not run   +0.2 ps   not run  not run   not read
dce5        groute  -21.6 ps  -0.40 ns  -14.6 ps  0        not run   not read
dce5        grepair 0.0 ps    0.0 ns    +1.3 ps   0        not run   not read
dce5        route   not read  not read  not read  0        0 (DRT)   not read
dce5        final   -11.7 ps  -0.06 ns  -21.4 ps  0        not run   not read
dce5        signoff -11.7 ps  -0.065 ns -13.3 ps  0        0 (drc)   12,089 um2
rel1        repair  -11.7 ps  -0.36 ns  not run   not run  not run   not read
rel1        cts     -27.3 ps  -1.22 ns  -0.4 ps   not run  not run   not read
rel1        hold    not run   not run   +0.2 ps   not run  not run   not read
rel1        groute  -21.6 ps  -0.40 ns  -14.6 ps  0        not run   not read
rel1        grepair 0.0 ps    0.0 ns    +1.3 ps   0        not run   not read
rel1        route   not read  not read  not read  0        0 (DRT)   not read
rel1        eco     -0.8 ps   -0.001 ns +7.9 ps   0        0 (DRT)   not read
rel1        final   0.0 ps    0.0 ns    +7.9 ps   0        not run   not read
rel1        signoff +4.2 ps   0.0 ns    +7.8 ps   0        0 (drc)   12,136 um2
rel2        repair  -11.7 ps  -0.36 ns  not run   not run  not run   not read
rel2        cts     -27.3 ps  -1.22 ns  -0.4 ps   not run  not run   not read
rel2        hold    not run   not run   +0.2 ps   not run  not run   not read
rel2        groute  -21.6 ps  -0.40 ns  -14.6 ps  0        not run   not read
rel2        grepair 0.0 ps    0.0 ns    +1.3 ps   0        not run   not read
rel2        route   not read  not read  not read  0        0 (DRT)   not read
rel2        eco     -0.8 ps   -0.001 ns +7.9 ps   0        0 (DRT)   not read
rel2        final   0.0 ps    0.0 ns    +7.9 ps   0        not run   not read
rel2        signoff +4.2 ps   0.0 ns    +7.8 ps   0        0 (drc)   12,136 um2
spares1     cts     -24.5 ps  -0.97 ns  -0.3 ps   not run  not run   not read
spares1     hold    not run   not run   +0.2 ps   not run  not run   not read
spares1     groute  -28.6 ps  -0.79 ns  -17.0 ps  0        not run   not read
spares1     grepair -22.2 ps  -0.07 ns  -14.0 ps  0        not run   not read
rel3        cts     -24.5 ps  -0.97 ns  -0.3 ps   not run  not run   not read
rel3        hold    not run   not run   +0.2 ps   not run  not run   not read
rel3        groute  -28.6 ps  -0.79 ns  -17.0 ps  0        not run   not read
rel3        grepair -22.2 ps  -0.07 ns  -14.0 ps  0        not run   not read
rel3        route   not read  not read  not read  0        0 (DRT)   not read
rel3        eco     -56.4 ps  -1.60 ns  +7.2 ps   0        0 (DRT)   not read
rel3        final   -48.9 ps  -0.34 ns  +7.2 ps   0        not run   not read
rel3        signoff -48.9 ps  -0.32 ns  +7.2 ps   0        0 (drc)   12,344 um2
rel4        eco     -46.9 ps  -0.36 ns  +7.3 ps   0        0 (DRT)   not read
rel4        final   +5.6 ps   0.0 ns    +3.5 ps   0        not run   not read
rel4        signoff +5.6 ps   0.0 ns    +3.5 ps   0        0 (drc)   12,343 um2
rel5        eco     -46.9 ps  -0.36 ns  +7.3 ps   0        0 (DRT)   not read
rel5        final   +5.6 ps   0.0 ns    +3.5 ps   0        not run   not read
rel5        signoff +5.6 ps   0.0 ns    +3.5 ps   0        0 (drc)   12,343 um2
eco6        eco     -33.4 ps  -0.43 ns  +8.4 ps   0        0 (DRT)   not read
eco6        final   0.0 ps    0.0 ns    +3.6 ps   0        not run   not read
rel6        repair  -13.6 ps  -0.43 ns  not run   not run  not run   not read
rel6        cts     -67.0 ps  -0.36 ns  -0.8 ps   not run  not run   not read
rel6        hold    not run   not run   -2.7 ps   not run  not run   not read
rel6        groute  -83.8 ps  -0.99 ns  -21.8 ps  0        not run   not read
rel6        grepair 0.0 ps    0.0 ns    -4.8 ps   0        not run   not read
rel6        route   not read  not read  not read  0        0 (DRT)   not read
rel6        eco     -55.1 ps  -0.51 ns  +8.8 ps   0        0 (DRT)   not read
rel6        final   0.0 ps    0.0 ns    +2.2 ps   0        not run   not read
rel6        signoff +6.7 ps   0.0 ns    +2.2 ps   0        0 (drc)   12,547 um2
=========== ======= ========= ========= ========= ======== ========= ==========

Run place_first was at 8 tracker entries and the others at 6. Hold on the me4 rows is at the FF
corner, in func after the tree and in shift after the shift repair; both follow a legalization that
moved cells after the hold repair. Run dce is the flow's own ``make route BUILD=build/dce`` from a clean build folder at commit
1ae31c2, which also buffers the test pins in placement repair. Its signoff row is the first whole
sign-off run, whose hold figure is at SS. Run dce_new has the netlist and route stage of commit
604c752 (bus ports kept, routing repaired under sign-off's derates) on the earlier repair and tree
stages. Run dce2 is commit 604c752 from placement repair on, with every repair under the derates,
its own clock buffer for each SRAM and smaller clusters in the trees. The grepair rows follow the repair on global-route parasitics. The detailed
route of dce_new finished with no violation, but its database was never written, because the route
script was edited while the stage was reading it; dce2 lost its first one the same way and was
routed again from the stage's checkpoint. Its signoff row has the worst hold of any mode and corner
(shift, FF). The records are ``place_first.rst``, ``place_closure.rst``, ``route_first.rst``,
``signoff_first.rst`` and ``signoff_dce2.rst``. Run dce4 is commit ffaae5b from synthesis on
(frozen outline, the IR feed points under each pad, shift clock pin buffers and the test pins'
repair in the route stage); its detailed route was stopped before it started, because the repair
on global-route parasitics had reached -18.0 ps and lost it again to the hold buffers inserted after
it. Run irtest is sign-off's power and IR checks on the layout of dce2 with the new feed points and
power window (``ir_sources.rst``). Run dce5 is commit b396f08 from synthesis on: the estimate
calibrated on dce2's extraction and the resistance-aware global route (``setup_breakdown.rst``), and
the tree stage with gates clustered by lane, leaf nets regrouped clear of the SRAMs and port
registers balanced to the clock mean. Its repair and tree rows read worse than dce2's because the
estimate is now the pessimistic one; its global route before repair is ten times closer. Its final
row is the flow's own report on the extracted parasitics over every path group, and its signoff row
the whole sign-off run (``signoff_dce5.rst``), whose hold figure is at SS. The overflow of place_first
is from a trial global route outside the flow. Run rel1 is ``make signoff``
from an empty build folder at 12 threads (commits 5274e9b to 53ad941, ``eco_rel1.rst``). Its rows
up to the detailed route equal dce5's, and its eco row is the eco stage's report on extracted
parasitics (hold at FF), with the group trees trimmed and every net routed again. Its final row
follows the SLVT swap of 9 cells in the finish stage (commit 20f37e7), and its signoff row is the
whole sign-off run, SIGNOFF PASS, whose hold figure is shift at FF (``signoff_rel1.rst``).
Run rel2 is ``make signoff`` started once from an empty build folder at 12 threads and run to its
end, on the files of commit 646f547 (release 1.1, ``signoff_rel2.rst``): every stage, the eco stage
included, the hand-off views with the model check passing, the project's scripts and the whole
sign-off run, SIGNOFF PASS. Its rows equal rel1's, and its report excerpts are in
``reports_rel2.rst``.
Run spares1 is a trial of the stages from the new spares stage to the global route, in a scratch
folder from run rel2's repaired database at 8 threads. Run rel3 is ``make signoff`` at 12 threads
with the spares stage, restarted twice on its build folder after two stops in the project's own
scripts (``signoff_rel3.rst``). Its rows up to the global route equal spares1's, and it ends at
SIGNOFF FAIL with setup 48.9 ps short at SS and 18 pins over the slew limit. Its signoff hold figure
is func at FF, and its report excerpts are in ``reports_rel3.rst``. Run rel4 is ``make signoff`` at 12 threads in a clone beside
the locked limits, started twice (``signoff_rel4.rst``); its rows up to the detailed route equal
rel3's and are not repeated, and its eco row is the second start's. Run rel5 is ``make signoff`` at 12 threads started once in a fresh clone of cdbb001
beside the locked limits, on an empty build folder, and run to its end (release 1.2,
``signoff_rel5.rst``). Every stage report of it equals rel4's (the eco stage's apart from its
time), so its rows up to the detailed route are not repeated. Its report excerpts are in ``reports_rel5.rst`` and equal rel4's apart from the run's
name and commit. Run eco6 is the eco stage that keeps every unchanged wire and routes the changed
nets, then the finish stage, in a scratch folder on rel5's routed database (``eco_rel5.rst``); its
final row is the finish stage's report, where 0.0 ps means no setup violation. Run rel6 is ``make
signoff`` at 12 threads in a fresh clone of 5d0e47c beside the locked limits, on an empty build
folder, with the four RTL repairs of f2e23c6 and the eco stage that keeps unchanged wires
(``signoff_rel6.rst``). Its hold row is the worst hold slack after the shift repair over both corners loaded, its groute rows are the
global route before and after its repair, and its eco row is the eco stage's report after three
restarts of its route on pins without access points. Its first sign-off run failed crossings alone
on a waiver that matched nothing; the signoff row is the second start at 8169c76, with no stage
run again, and its hold figure is at FF in every mode.
