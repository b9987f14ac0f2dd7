Timing ECO on the routed database: first trial
==============================================

The clean run of commit 37f95c0 (runs/release_run.rst) missed setup by
1.989 ns after routing, with 92 slew and 83 load misses, hold misses at input
ports in func and shift mode, 102 antenna nets and one Metal2 short with the
grid. Every repair of the flow had run on estimated wires. ``flow/eco.tcl``
now repairs on the extracted routes, in the fill-cell step of the flow, ahead
of the plain fill:

1. extraction of the routed database with the kit's OpenRCX rules and cut
   resistances, in a session of its own (``flow/eco_extract.tcl``), scaled
   to 1.12 and 0.88 times the capacitance for the slow and fast corners; the
   SPEF equals the one that sign-off wrote for the same layout, byte for
   byte but for the date line;
2. decap and fill taken out, their places kept;
3. cells moved off a supply via stack where the route step's report has a
   short between the supply and a signal (the one short of the clean run);
4. slew, load and fanout repair, setup repair with 0.05 ns and hold repair
   with 0.1 ns of margin, in the flow SDC, on the extracted parasitics; the
   waveform bus's nets are left as routed, their port buffers may be resized;
5. legalization of the new, resized and moved cells only, every other cell
   locked;
6. antenna diodes on the detailed routes, while the rows are free;
7. the old decap and fill put back wherever no cell has come since, and the
   gaps filled again;
8. the wires of every net whose pins changed or moved destroyed, an
   incremental global route for them, the bus's track-plan guides written
   again, and one detailed route.

Run
---

The trial ran ``flow/eco.tcl`` of commit fedff3e on the clean run's routed
database (its ``5_2_route.odb``, ``5_1_grt.sdc`` and the route step's report,
copied into a scratch work folder), through the flow's own fill-cell step
(``do-5_3_fillcell``), 8 threads, in 80 minutes, 69 of them in the detailed
router. Figures of the stage (``5_3_eco.txt``):

=============================  =================  =================
figure                         before             after the repairs
=============================  =================  =================
setup, flow SDC, both corners  -1.989 ns          +0.051 ns
hold, flow SDC, both corners   -0.201 ns          +0.100 ns
total negative setup slack     -232.4 ns          0
slew misses                    92                 9
load misses                    83                 40
=============================  =================  =================

New cells 167 (116 buffers from the slew, load and fanout repair and 51 hold
buffers),
2 cells moved off the VSS stack, 426 diodes on 171 antenna nets, 249,041 of
250,106 decap and fill cells put back in place and 1,166 fill cells in the
gaps (211,943 decap cells in all, against 212,321), and 1,025 nets rerouted.

Detailed route, 8 threads:

====  ==========  ========
pass  violations  time
====  ==========  ========
0     15,665      26 min
1     1,465       22 min
2     1,234       6 min
3     15          5 min
4     1           10 min
5     1           0 min
6     0           1 min
====  ==========  ========

The short with the grid is gone, and the router ends with no violation.
OpenROAD's antenna check after the route finds 67 nets over their ratio.

Sign-off on the trial
---------------------

``signoff run signoff/artifact_subtractor.toml --only timing,antenna`` on the
trial's database (``-D stage=5_3_fillcell``), -j 8:

===========  ================================  ================================
check        clean run of 37f95c0              ECO trial
===========  ================================  ================================
setup        -1.989 ns at slow, 432 endpoints  -0.554 ns at slow, 22 endpoints,
             (229 ns in all)                   3.3 ns in all; worst still a
                                               capture bank's ``return_valid``
                                               to the lane's capture reader
output       -0.797 ns, 13 ports               -0.788 ns, 5 ports
setup                                          (``wave_out_data[70]``)
recovery     passes                            -0.224 ns at slow in func and
                                               bist (4 endpoints), from the
                                               core reset synchronizer to the
                                               template port's registers;
                                               -0.010 ns in shift (1)
hold, func   -0.197 ns at slow                 passes
hold, shift  -0.248 ns at slow (16), -0.134    -0.013 ns at slow (9), -0.026 ns
             ns at fast (34)                   at fast (28), at the APB ports
slew         92 pins at slow                   13 pins at slow
load         83 pins at slow                   7 pins at slow, 1 at typical
                                               and fast
antenna      102 nets                          67 nets
===========  ================================  ================================

Corners, parasitics, clocks, constrained, exceptions and sdc pass. The
electrical check also found 8 ports with no buffer between them and logic
(``scan_in[5]``, ``scan_in[7]`` and six scan outputs): the setup repair had
removed their port buffers. Commit 917ae6b turns buffer removal off in the
ECO's setup repair; that change has not been run.

The trial's database was then taken through the rest of the flow (final
report, GDS merge and fill.py) and sign-off's LVS check run on its GDS alone
(``--only lvs``): every item passes, the short with VSS included; the check
failed only on the pending row of the clean run's short. Sign-off's DRC
check on the same GDS (``--only drc``) passes every item, densities
included. Sign-off's routing check was not run on the trial.

What is left
------------

- The capture reader's inputs still cross about 1.4 mm from the capture banks
  (runs/rc_correlation.rst): the repair's estimate of +0.051 ns fell to
  -0.554 ns once the 1,025 changed nets had real routes.
- ``wave_out_data[70]`` leaves its stage-two register through three
  buffers of size 1 and 2, each driving 220 to 300 fF of long wire; the last
  drives the bus net itself, which the ECO leaves as routed. The
  stage-two registers do not stand next to their port buffers.
- The reset network's recovery miss is new: the ECO rerouted part of it.
- Shift-mode hold: commit cb70b01 adds delay cells at the ports that miss in
  shift mode alone (``flow/eco_shift.tcl``, a session with the shift SDC).
  On the clean run's database, before rerouting and with the new wires not
  extracted, the endpoints under the 0.1 ns margin went from 120 (worst
  -0.281 ns) to 3 (worst +0.061 ns), with 94 delay cells. This part has not
  been through a route or sign-off.
- 67 antenna nets remain, many on nets that the ECO rerouted after its
  diodes had gone in.
- The stage adds about 80 minutes to ``make signoff``, most of it in the
  detailed router, and the decap in the rows is what makes routing slow. The
  clean run's global routes were routed again without the decap
  (``PRE_DETAIL_ROUTE_TCL`` empty, 8 threads). Its first three passes took
  7.5, 6.6 and 5.7 minutes and left 28,024, 8,864 and 8,084 violations,
  against 38.2, 38.5 and 23.9 minutes and 28,020, 8,831 and 8,033 with the
  decap in place. It ended with no violation after 17 passes; the step took
  33 minutes, 28 of them in the passes, where the step with the decap took
  145 minutes for 21 passes and left the short with VSS. Putting the decap
  in at the ECO instead, ahead of its route, is the next step; it has not
  been tried.

Third trial: new nets estimated, routes timed again
---------------------------------------------------

Sign-off's timing check of the second clean run (commit 4002c25,
runs/second_clean_run.rst) found setup at -2.112 ns behind size-1 fanout
buffers that the ECO had put on the capture banks' ``return_valid``: the ECO
read the SPEF with no estimate behind it, so every net that its repairs made
had no wire at all. Commit 23776ff changes three things in ``flow/eco.tcl``:

- placement estimates with the fitted wire model (``flow/rc.tcl``) are made
  before the SPEF is read, so a net that a repair makes or changes gets a
  Steiner estimate while the rest keep their extracted wires;
- after each route the ECO extracts its own routes in a session of its own,
  times them again in the flow SDC and the shift constraints, and runs a
  second round (``ECO_ROUNDS``, 2) where setup, hold, shift-mode hold, slew
  or load still miss;
- shift-mode hold covers every endpoint, not only port paths; an endpoint
  that the flow SDC leaves without a hold check gets one delay cell a round.

The trial ran ``flow/eco.tcl`` of commit 23776ff on the second clean run's
routed database (its ``5_2_route.odb``, ``5_1_grt.sdc`` and the route step's
report, copied into a scratch work folder) through ``do-5_3_fillcell``, at 6
threads, beside a flow run at 8. Its shift-mode list still came from the
port-only version in round 0, as that session had started before the
change; round 1 used the new one. Figures (``5_3_eco.txt``), flow SDC, both
corners:

===================  ==========  ===========  ==========  ===========  ==========
figure               before      round 0,     round 0,    round 1,     round 1,
                                 repaired     routed      repaired     routed
===================  ==========  ===========  ==========  ===========  ==========
setup                -0.168 ns   +0.058 ns    -0.161 ns   +0.025 ns    -0.013 ns
hold                 +0.016 ns   +0.100 ns    +0.086 ns   +0.101 ns    +0.093 ns
total negative       -1.223 ns   0            -0.817 ns   0            -0.013 ns
slew misses          11          0            0           0            0
load misses          3           0            0           0            0
===================  ==========  ===========  ==========  ===========  ==========

Round 0 added 181 cells, with 55 delay cells for shift-mode hold, and
rerouted 526 nets; round 1 added 46 cells (12 for shift-mode hold) and
rerouted 101. Every route ended with 0 violations and 0 antenna nets, after
one extra antenna route in round 0 and two in round 1. The stage took 88
minutes (5,252 s by its log).

The repairs still read about 0.2 ns more than the routes then give: the
Steiner estimate leaves out the detours of the real routes on the repaired
fanout trees (``fanout35199`` to ``fanout35203`` on ``return_valid``). The
second round recovers most of it; the last 0.013 ns (one endpoint) is left
in this trial. Not yet tried: a setup margin in the repairs that covers the
estimate's error, and fewer antenna routes.

Fourth trial: sizing on the extracted wires, scaled estimates
-------------------------------------------------------------

The third clean run (commit 23776ff, runs/third_clean_run.rst) took the
ECO of the third trial through two rounds on its own routes and ended at
-0.425 ns, although each round's repairs read +0.002 and +0.057 ns. The
worst path runs from ``u_context_tracker.stage_select[0]`` through
``_114942_`` (``sg13g2_a221oi_1``, 92 fF of extracted wire, 1.8 ns) to
``pending[507]``. A pin swap or a resize marks a net's parasitics invalid,
and the estimator then puts its Steiner tree in place of the extracted wire:
in round 1 one resize and one pin swap took the worst slack from -0.617
to -0.322 ns in the repair's view, this path off the top, and the routes
gave most of it back.

Commit e7b2e1e changes the repair of each round:

- sizing and pin swaps first (``repair_timing`` without buffering or
  cloning) with the parasitics source set to the detailed routes, so that a
  net whose driver or loads change keeps its extracted wire;
- buffering, slew, load and fanout repair, and hold repair after that, on
  placement estimates that take ``ECO_WIRE_SCALE`` = 1.35 times each fitted
  ``set_wire_rc`` value; ``scripts/wire_detour.tcl`` on the third clean
  run's routed database (slow corner) measured the extracted wire at
  1.07 to 1.10 times the Steiner estimate at the median and 1.30 to 1.41
  times at the 90th percentile, by size of net;
- a setup margin of 0.1 ns.

The trial ran this ECO on the third clean run's routed database (its
``5_2_route.odb``, ``5_1_grt.sdc`` and route report, copied to a scratch
work folder) through ``do-5_3_fillcell`` at 6 threads, beside that run's
sign-off. It also put its antenna diodes in with 20% of margin on the ratio,
which left 20 antenna nets after the first route against 17 without it, and
was dropped before the commit. Round 0's routed database was kept and the
stage stopped before a second round.

=================================  ==========  ============  =================
figure, flow SDC, both corners     before      third clean   fourth trial,
                                               run, round 0  round 0
=================================  ==========  ============  =================
setup, repairs' own view           -0.808 ns   +0.002 ns     +0.072 ns after
                                                             sizing, +0.095 ns
                                                             after buffering
setup after the route, extracted               -0.617 ns     -0.091 ns
TNS after the route                            -24.5 ns      -0.564 ns
hold after the route                           +0.051 ns     +0.042 ns
load misses after the route                    1             1
new cells                                      225           213
antenna nets after three routes                3             1
=================================  ==========  ============  =================

Round 0 resized 29 cells and swapped pins on 17 in its sizing pass, and its
routes had 0 violations. ``signoff run --only timing,parasitics`` on the
round-0 database (``-j 4``) gave the same setup figure: -0.091 ns in func
and bist at slow, 12 of 18,309 endpoints, -0.564 ns in all, worst
``capture_banks[2].u_bank.expect_two`` to ``template_banks[3].u_bank.bist_fail``;
hold met in every mode and corner; parasitics complete on every net. Its
electrical check found one load miss (``template_banks[3].u_bank.read_data[46]``
at 303.8 fF for 300 fF) and seven scan ports without a buffer, which the
port buffers of commit e7b2e1e address (not in this database).

The ECO as committed at e7b2e1e (one round, the unrouted-net guard, no
antenna margin) then ran on the same routed database through the whole
fill-cell step at 7 threads, in 52 minutes (3,150 s by its log), and
completed it with decap: setup -0.091 ns, TNS -0.564 ns, hold +0.042 ns,
shift-mode hold 0 misses, 0 slew misses and 1 load miss after the route, 0
route violations, 0 nets without a wire and 1 antenna net left after three
routes. Sign-off did not read this database.

Fifth trial: 0.3 ns setup margin
--------------------------------

After the fourth trial the worst path, ``capture_banks[2].u_bank.expect_two``
to ``template_banks[3].u_bank.bist_fail``, came out of the route 0.16 ns below
the slack that the sizing pass on the extracted wires had left (+0.072 ns)
and 0.19 ns below the repairs on estimates (+0.095 ns). Its slow stages are
single-size gates (``sg13g2_nand4_1``, ``sg13g2_a221oi_1``) driving 87 to
101 fF, which sizing cannot help. The ECO of commit 6230781 aims its setup
repairs 0.3 ns above the clock instead of 0.1 ns (``ECO_SETUP_MARGIN``).

It ran on the same routed database (third clean run, commit 23776ff)
through the whole fill-cell step at 7 threads, in 44 minutes (2,652 s by
its log), with the setup margin given on the command line:

==================================  ==============  ==============
figure                              margin 0.1 ns   margin 0.3 ns
==================================  ==============  ==============
setup after sizing (extracted)      +0.072 ns       +0.072 ns
setup, repairs' own view            +0.095 ns       +0.282 ns
new cells                           213             215
nets rerouted                       663             783
routes (antenna nets after each)    20, 3, 1        16, 0
setup after the route, extracted    -0.091 ns       +0.140 ns
TNS after the route                 -0.564 ns       0
hold after the route                +0.042 ns       +0.039 ns
load misses after the route         1               0
==================================  ==============  ==============

``signoff run --only timing,parasitics,electrical,antenna`` (``-j 4``, on
this trial's fill-cell database) read setup +0.140 ns at slow in func and
bist and hold +0.044 ns at fast, and passed every slack item; parasitics
were complete and every antenna item passed. Both checks still failed, but
only on their pending rows, which no longer had a miss under them. The
electrical check's only miss was the seven scan ports without a buffer,
which this database predates (commit e7b2e1e). Commit 127a762 adds an
upsizing step for loads over the limit, run while the extracted wires are in
force, and lets the antenna loop route a fourth time. On the fourth trial's
final database, that step changed one register from ``sg13g2_sdfrbpq_1`` to
``sg13g2_sdfrbpq_2`` and left no load miss. It has not run inside a full
ECO trial.

Sixth trial: diode nets near their load limit, 0.4 ns setup margin
------------------------------------------------------------------

In the fourth clean run (runs/fourth_clean_run.rst) the buffer ``place30789``
ended the ECO at 623.8 fF against 600 fF: its net took 24 of the ECO's
antenna diodes and was routed again with a branch to each. On that run's
routed database, on the global route's estimate, the net read 530 fF (88%
of the limit). The ECO of commit f878e90 looks, after the diodes and before
any wire is routed again, at each net that took a diode, and upsizes the
driver of any that stands above ``ECO_DIODE_LOAD_SHARE`` (0.8) of its limit;
the changed cells are legalized with every other cell locked. The same
commit raises ``ECO_SETUP_MARGIN`` from 0.3 to 0.4 ns, because the route took
back 0.25 ns of the repairs' +0.275 ns in that run.

It ran on the fourth clean run's routed database (commit 87063aa, detailed
route with its short at template bank 4) through the whole fill-cell step
at 4 threads, in 91 minutes (5,448 s by its log), beside the fifth clean
run:

==================================  ================  ================
figure                              fourth clean run  sixth trial
==================================  ================  ================
setup after sizing (extracted)      +0.302 ns         +0.405 ns
setup, repairs' own view            +0.275 ns         +0.275 ns
new cells                           200               200
nets that took diodes               not counted       101
drivers upsized after the diodes    step absent       2
nets rerouted                       749               841
routes (violations, antennas)       (2, 15), (4, 3),  (4, 17), (6, 2),
                                    (6, 2), (8, 1)    (8, 0)
setup after the route, extracted    +0.024 ns         +0.087 ns
hold after the route                +0.054 ns         +0.054 ns
load misses after the route         1                 0
antenna nets after the route        1                 0
==================================  ================  ================

The repairs on estimates stop at the same +0.275 ns with either margin, so
the higher margin shows only in the sizing pass on the extracted wires. The
short at template bank 4 stays, as it must on that run's routes: each route
reports it again (8 markers in the last report), now with VDD and VSS at
x 502.5 and 506.5 um. Its cause is in the global route (commit f878e90,
runs/fifth_clean_run.rst). Sign-off was not run on this trial.

Seventh trial: drivers near their load limit upsized first
----------------------------------------------------------

The fifth clean run's one load miss was ``_161428_/Y``, an ``sg13g2_inv_1``
whose 1.1 mm net to one gate ended at 301.2 fF against 300 fF at slow. The
ECO had kept that net's route, shape for shape. On the routed database's
extraction the net read 250 fF (83% of the limit); after the ECO a
neighbour, ``_078549_``, which took an antenna diode and was routed again,
ran beside it and added 80 fF of coupling (SPEF of the ECO's round against
that of the routed database). The sizing on the extracted wires, later in
the stage, judged the net on the incremental global route's estimate.

The ECO of commit 40e3c97 now reads, before any repair, the slow corner's
extracted wires at 1/0.8 times their capacitance (``ECO_LOAD_SHARE``) and
upsizes every driver then over its limit. A first trial (commit ee68375)
stopped in the setup repair that follows, on EST-0104 (inconsistent
parasitics state): the upsized cells had left their nets' parasitics marked
stale. The stage now estimates every net again and reads the extracted
wires over the estimates, as at its start. The trial ran the fill-cell step
of commit 40e3c97 on the fifth clean run's routed database (commit b304ddd)
at 6 threads, in 63 minutes (3,767 s by its log), beside the sixth clean
run:

==================================  ================  ================
figure                              fifth clean run   seventh trial
==================================  ================  ================
drivers upsized near their limit    step absent       54
setup after sizing (extracted)      +0.390 ns         +0.390 ns
setup, repairs' own view            +0.314 ns         +0.314 ns
new cells                           177               161
nets that took diodes               98                119
drivers upsized after the diodes    1                 0
nets rerouted                       707               863
routes (violations, antennas)       (0, 16), (0, 1),  (0, 19), (0, 1),
                                    (0, 0)            (0, 0)
setup after the route, extracted    +0.198 ns         +0.150 ns
hold after the route                +0.075 ns         +0.077 ns
load misses after the route         1                 0
nets with pins and no wire          0                 0
shift-mode hold misses, own view    5                 5
==================================  ================  ================

Sign-off was not run on this trial. In the fifth clean run the ECO's SPEF
after its route and sign-off's slow SPEF gave the miss's net the same total
(0.266021, in units of 1.12 pF in both), so the ECO's load count after its
route is the figure to read here.

Eighth trial: the clock balanced again on the extracted wires
-------------------------------------------------------------

In the sixth clean run the own check ``clock_skew`` read 0.401 ns of register
skew against 0.40 ns, and template banks 1, 2 and 3 led their read registers
by 0.564, 0.503 and 0.519 ns against at most 0.5 ns. The same layout read
0.352 ns and leads of 0.375 to 0.478 ns at global route, on placement
estimates. Clock paths walked pin by pin on both (one read register and
the clock pin of each template bank) show where the routed wires moved them:
the read registers of template banks 0 to 3 came out 0.04 to 0.07 ns later,
gained at the mouth buffers and in the read clock's own subtree, while the
macros' clock pins moved by 0.035 ns at most. Register skew was set by two
single registers: a context tracker register at 3.067 ns, 0.025 ns before
any other, and a spare flop at 3.468 ns.

The ECO now balances the clock once more on the extracted wires, before its
sizing (``balance_clock`` in ``flow/eco.tcl``):

- a macro that leads its read registers by more than ``ECO_LEAD_MOST``
  (0.5 ns on late arrivals, as at global route) gets a delay cell in front
  of its clock buffer, towards 0.4 ns (``delay_leading_macros``, now shared
  with the global route stage in ``flow/clock_points.tcl``);
- the core clock's register clock pins are sorted by late arrival, the
  window of ``ECO_SKEW_WINDOW`` (0.38 ns) that holds the most of them is
  found, and each register before it gets a delay cell at its clock pin.

Late arrivals carry the constraints' 5% late derate and read 5% above the
own check's midway arrivals, so 0.5 and 0.38 ns here are 0.476 and 0.362 ns
there.

The trial ran the fill-cell step with this change (before the pin-swap
change below) on the sixth clean run's routed database at 6 threads, beside
the release run, and then the flow's finish steps. The global route stage's refactor (the lead computed by the shared
``macro_lead``) ran that stage's clock steps on the sixth run's tree with the
same figures as the sixth run's log (14 mouth buffers, 7 gate delay cells, 4
macro delay cells); that run was stopped before its global route.

==================================  ================  ================
figure                              sixth clean run   eighth trial
==================================  ================  ================
register skew, ECO's view, before   step absent       0.442 ns (late)
macro leads, ECO's view, before     step absent       0.413 to 0.592 ns
macro clock delay cells             step absent       5
register clock delay cells          step absent       3
setup after sizing, ECO's view      +0.401 ns         +0.401 ns
setup, repairs' own view            +0.352 ns         +0.352 ns
new cells                           181               189
routes (violations, antennas)       (0, 14), (0, 0)   (0, 19), (0, 3),
                                                      (0, 0)
setup after the route, extracted    +0.030 ns         -0.002 ns
hold after the route                +0.060 ns         +0.056 ns
register skew after the route       not measured      0.383 ns (late)
macro leads after the route         not measured      0.362 to 0.494 ns
own check clock_skew, final SPEF    0.401 ns (FAIL)   0.345 ns (PASS)
own check macro leads               0.387 to 0.564    0.338 to 0.459
==================================  ================  ================

The own check ran on the trial's ``6_final.odb`` and ``6_final.spef`` with
the command of ``make own-checks`` (``scripts/check_clock_skew.py``), in a
scratch folder: register arrivals 3.125 to 3.470 ns, every lead inside 0.3 to
0.5 ns. Sign-off was not run on this trial.

The setup miss of -0.002 ns is on the path that set the sixth run's margin
(+0.030 ns there), from ``u_context_tracker.stage_select[53]`` to
``u_context_tracker.pending[460]``, through a size-1 AOI cell driving 89 fF
over 320 um with a 1.8 ns slew. The ECO never resized or moved a cell of
that path, in either run; its clock cells are not on it. Its sizing step had
read every path at +0.401 ns or more, so the repairs after it left the path
alone. Timing the trial's routed database (SPEF read, then the sizing of the
stage repeated at 2 threads):

==============================================  ===========  ============
view                                            own view     extraction
                                                             read again
==============================================  ===========  ============
sizing with pin swaps (the stage as it was)     +0.401 ns    +0.120 ns
sizing without pin swaps                        +0.079 ns    +0.079 ns
==============================================  ===========  ============

With pin swaps, the path's AOI net read 76 fF in the sizing's view against
89 fF extracted: a net whose loads swap pins is estimated again on its
routed wire with the fitted layer values, which are a mean over all nets,
and on a net with 1.5 to 1.8 ns slews the difference is worth 0.3 ns. The
earlier runs' "route took back 0.3 ns of the repairs" (third to sixth clean
runs) is this view, not the route.

Ninth trial: no pin swaps in the sizing on the extracted wires
--------------------------------------------------------------

The sizing on the extracted wires no longer swaps pins (``-skip_pin_swap``).
The trial ran the fill-cell step with that change and the eighth trial's
clock step on the sixth clean run's routed database, at 6 threads, beside the
release run:

==================================  ================  ================
figure                              eighth trial      ninth trial
==================================  ================  ================
setup after sizing, ECO's view      +0.401 ns         +0.277 ns
setup, repairs' own view            +0.352 ns         +0.287 ns
new cells                           189               203
routes (violations, antennas)       (0, 19), (0, 3),  (0, 16), (0, 2),
                                    (0, 0)            (0, 0)
setup after the route, extracted    -0.002 ns         +0.031 ns
hold after the route                +0.056 ns         +0.060 ns
own check clock_skew (ECO's SPEF)   0.345 ns (PASS)   0.344 ns (PASS)
own check macro leads               0.338 to 0.459    0.336 to 0.458
==================================  ================  ================

The own check ran here on the stage's ``5_3_fillcell.odb`` with the ECO's
last extraction (``eco/nominal.spef``); on the eighth trial that pair and the
finished ``6_final.odb`` with ``6_final.spef`` gave the same figures.

The sizing's view is now honest, but the repairs after it still read
+0.287 ns where the route gave +0.031 ns, on the same corridor: the worst
path, ``u_context_tracker.stage_select[53]`` to ``u_context_tracker.overrun``,
runs through the same size-1 AOI cell, now at 102 fF and a 2.0 ns slew, and
a size-1 NAND4 at 78 fF and 1.5 ns. The repairs with buffers judge changed
nets on scaled Steiner estimates, and on these edges the estimate's error
is larger than the margin. On this trial's routes, 170 drivers have a slew
over 1.0 ns at slow on a path within 1.0 ns of its clock, 32 of them over
1.5 ns.

Tenth trial: slow edges upsized on the extracted wires
------------------------------------------------------

Before any repair, while every routed net carries its extracted wire, each
driver whose slew at slow is over ``ECO_SLEW_MOST`` (1.0 ns) on a path
within ``ECO_SLEW_SLACK`` (1.0 ns) of its clock now takes the next drive
strength (``upsize_slow_edges`` in ``flow/eco.tcl``); the extracted wires are
read again after it. The trial ran the fill-cell step with this, the clock
step and the sizing without pin swaps, on the sixth clean run's routed
database at 6 threads, in 56 minutes (3,345 s by its log):

==================================  ================  ================  ================
figure                              sixth clean run   ninth trial       tenth trial
==================================  ================  ================  ================
drivers upsized near load limit     43                43                43
drivers upsized on slow edges       step absent       step absent       123
setup before the sizing, extracted  -0.627 ns         -0.627 ns         -0.609 ns
setup after sizing, ECO's view      +0.401 ns         +0.277 ns         +0.292 ns
setup, repairs' own view            +0.352 ns         +0.287 ns         +0.366 ns
new cells                           181               203               203
nets that took diodes               124               not read          162
nets rerouted                       889               not read          1,208
routes (violations, antennas)       (0, 14), (0, 0)   (0, 16), (0, 2),  (0, 28), (0, 6),
                                                      (0, 0)            (0, 0)
setup after the route, extracted    +0.030 ns         +0.031 ns         **+0.166 ns**
hold after the route                +0.060 ns         +0.060 ns         +0.054 ns
slew and load misses after          0                 0                 0
shift-mode hold misses after        0                 0                 0
own check clock_skew (ECO's SPEF)   0.401 ns (FAIL)   0.344 ns (PASS)   0.346 ns (PASS)
own check macro leads               0.387 to 0.564    0.336 to 0.458    0.343 to 0.457
==================================  ================  ================  ================

The sixth clean run's column is that run's ECO report and its final own
check. The trials' own checks ran on the stage's database and the ECO's last
extraction, as above. The route now gives up 0.20 ns of the repairs' view
where it gave up 0.32 ns. The stage's route has more to do (1,208 nets, three
routes) and took 56 minutes at 6 threads, against 38 minutes at 8 threads
in the sixth run.

Sign-off's ``--only slack,electrical,clocks,antenna,parasitics`` then ran at
6 threads on the tenth trial's finished layout (the flow's finish steps after
the fill-cell step, same commit) and passed all five checks:

- setup +0.166 ns at slow in func and bist (the same context tracker path);
- hold +0.054 ns at fast in every mode;
- electrical 28 of 28 items;
- clocks 27 of 27 items, worst clock-pin slew 119.49 ps;
- no antenna net;
- parasitics 3 of 3 items.

It is not a sign-off: routing, lvs, drc and the rest did not run on this
layout.

``make own-checks`` then ran in the trial's worktree on its finished layout
(``6_final.odb``, ``6_final.spef``, final netlist), and every own check
passed:

- ``clock_skew`` 0.346 ns, with register arrivals 3.123 to 3.469 ns and
  macro leads 0.343 to 0.457 ns;
- ``scan_shift`` 0.72%; ``reset_x``, ``bist_netlist``, ``memory_fault_rtl``
  and ``memory_fault`` pass;
- ``utilization`` 54.36% (aspect 1.799); ``spare_distance`` 141.6 um;
  ``decap_share`` 87.5%;
- ``topmetal2_spacing`` 0; ``waveform_stages`` 2; ``ir_drop_bist`` 1.17%;
  ``pin_order`` 0;
- ``clock_slew`` has nothing set.

Last, a full ``signoff run`` (``-j 6``, no ``--record``) ran on the tenth
trial's finished layout in the trial's worktree, from 02:26 to 03:52:

    SIGNOFF PASS artifact_subtractor: 29 passed; not applicable: lock,
    frozen, rebuilt, levels, faults

The lock check reads N/A there, because no reference copy of the locked
limits stands beside that worktree; in the release clone it passed. The
record check compared the layout's figures with runs/signoff.csv (the sixth
clean run's) and passed 19 of 19 items. The
figures were:

- setup +0.166 ns and hold +0.054 ns;
- 70,892 placed cells and a cell area of 1.1851 mm2 (utilization 54.36%);
- 105.15 mW, with a 0.698% (8.38 mV) static drop;
- wire 7.677 m, with 0 router violations.

This layout was made by trials at 6 threads on the sixth run's routes. It is
not a clean ``make signoff`` from a fresh clone, so issue 11's condition still
waits for one.
